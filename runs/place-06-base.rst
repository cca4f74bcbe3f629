Base placement (place-06)
=========================

The base netlist (120,847 cells, 27,132 registers, netlist sha256
20e620b566d1) was placed with the committed floorplan, grid and scan
insertion, repaired for setup with the slow and fast corners loaded, and
reported at the slow corner on estimated wires with ideal clocks. The flow
ran on eight threads and took 75 s to the placed database, and 20 s more for
the reports.

Floorplan
---------

============================= =====================================
die                           3037.44 um x 2169.72 um (1.40 : 1)
core                          3017.28 um x 2147.04 um, 10.08 um and 11.34 um in
netlist area with scan flops  3,757,999 um2, 58.0% of the core
placed area                   3,943,398 um2, 60.9% of the core
scan                          15 chains of 1,790 or 1,791 on core_clk,
                              one of 281 on axi_clk
ties moved to SRAM pins       2,472
============================= =====================================

Timing
------

Setup repair found 31 failing endpoints and ended at +0.246 ns with no
failing endpoint. The worst path of each unit at the slow corner:

=============================== ========= ==========
unit                            endpoints worst (ns)
=============================== ========= ==========
u_readout.u_fragment_builder        3,243     +0.246
u_trigger.u_window_sum              4,935     +0.342
u_trigger.u_local_max               1,203     +0.352
u_readout.u_jet_history            31,041     +0.359
u_trigger.u_sort stage 1            1,283     +0.606
u_trigger.u_sort stage 2            1,283     +0.662
u_trigger.u_sort stage 3            1,283     +0.409
u_trigger.u_sort stage 4              643     +0.662
u_trigger.u_sort stage 5              643     +0.565
u_trigger.u_sort stage 6              323     +0.714
u_trigger.u_sort stage 7              323     +0.612
u_trigger.u_jet_output                126     +0.839
u_readout.u_latency_ring            5,841     +0.899
u_readout.u_derandomizer              774     +0.911
u_trigger.u_tower_input             3,606     +1.085
u_readout.u_accept_queue              624     +1.175
=============================== ========= ==========

The worst path is the CRC update of the fragment builder
(crc[4] to crc[7]). Every sort stage keeps at least 0.4 ns, so two
compare-exchange levels a stage fit on placed wires.

Hold was not repaired. With ideal clocks, 404 SRAM inputs miss it, the worst
by 0.68 ns at the slow corner and 0.28 ns at the fast corner
(latency_ring g_sram[8] A_DIN[27]). No register misses hold.

Routing estimate
----------------

Global routing of the placement overflowed by 278 tracks::

    Metal2   455307  209198  45.95%   0 / 1 / 179
    Metal3   849878  356599  41.96%   2 / 0 /  36
    Metal4  1345930  583029  43.32%   0 / 2 /  53
    Metal5  1661737  555876  33.45%   1 / 0 /  10
    Tightest area (705.6, 1324.8) (734.4, 1353.6) um: 105% of what
    detailed routing can fill; 0.1% of the die is above 100%.

Both supply nets passed the grid's connectivity check.

Not yet run: the clock tree, hold repair, routing, extraction, the static IR
drop and sign-off. Slacks rest on estimated wires and ideal clocks.
