Base placement (place-07)
=========================

The base netlist (120,847 cells, 27,132 registers, netlist sha256
20e620b566d1) was placed with the committed floorplan, grid and scan
insertion, repaired for setup with the slow and fast corners loaded, and
reported at the slow corner on estimated wires with ideal clocks. On eight
threads the floorplan took 6 s and the placement 33 s, and the whole place
target, with the reports, the picture and the layout check, 65 s.

Place-06 was the same run but for the SRAM columns. Their x positions were
rounded to the site grid, and the four SRAMs of the east column ended 0.16 um
past the core's east edge, which the layout check reported. The columns are
now rounded down.

Floorplan
---------

============================= =====================================
die                           3037.44 um x 2169.72 um (1.40 : 1)
core                          3017.28 um x 2147.04 um, 10.08 um and 11.34 um in
SRAM columns                  at 10.08, 1126.56 and 2242.56 um, gaps of 332 um
netlist area with scan flops  3,757,999 um2, 58.0% of the core
placed area                   3,924,715 um2, 60.6% of the core
scan                          15 chains of 1,790 or 1,791 on core_clk,
                              one of 281 on axi_clk
ties moved to SRAM pins       2,472
============================= =====================================

Timing
------

Setup repair found 32 failing endpoints and ended at +0.172 ns with none
failing. The worst path of each unit at the slow corner:

=============================== ========= ==========
unit                            endpoints worst (ns)
=============================== ========= ==========
u_readout.u_fragment_builder        3,243     +0.172
u_trigger.u_window_sum              4,935     +0.212
u_trigger.u_local_max               1,203     +0.269
u_readout.u_jet_history            31,041     +0.337
u_readout.u_latency_ring            5,841     +0.453
u_trigger.u_sort stage 1            1,283     +0.485
u_trigger.u_sort stage 2            1,283     +0.552
u_trigger.u_sort stage 3            1,283     +0.534
u_trigger.u_sort stage 4              643     +0.605
u_trigger.u_sort stage 5              643     +0.589
u_trigger.u_sort stage 6              323     +0.630
u_trigger.u_sort stage 7              323     +0.586
u_readout.u_derandomizer              774     +0.520
u_registers.u_config_shadow           330     +0.739
u_readout.u_accept_queue              624     +0.760
u_trigger.u_tower_input             3,606     +1.032
u_trigger.u_jet_output                126     +1.094
=============================== ========= ==========

The worst path is the CRC update of the fragment builder (crc[4] to crc[7]).
Every sort stage keeps at least 0.48 ns, so two compare-exchange levels a
stage fit on placed wires. The window sums and the seed test follow the CRC
within 0.1 ns.

Hold was not repaired. With ideal clocks, 366 SRAM inputs miss it, the worst
by 0.67 ns at the slow corner and 0.28 ns at the fast corner
(latency_ring g_sram[6] A_DIN[42]). No register misses hold.

Routing estimate
----------------

Global routing of the placement overflowed by 221 tracks::

    Metal2   455307  210177  46.16%   0 / 1 / 133
    Metal3   849336  350250  41.24%   2 / 0 /  37
    Metal4  1345788  583782  43.38%   0 / 1 /  42
    Tightest area (705.6, 1267.2) (734.4, 1296.0) um: 105% of what
    detailed routing can fill; 0.1% of the die is above 100%.

Both supply nets passed the grid's connectivity check, the layout check
passed (utilisation, keep-outs, pin sides, SRAM orientation, layers and
chains), and the early sign-off run on the placed DEF passed its lock,
constraint and exception checks.

Not yet run: the clock tree, hold repair, routing, extraction, the static IR
drop and the full sign-off. Slacks rest on estimated wires and ideal clocks.
