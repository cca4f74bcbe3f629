Base placement (place-08)
=========================

The base netlist (120,847 cells, 27,132 registers, netlist sha256
20e620b566d1) was placed with the committed floorplan, grid and scan
insertion, repaired for setup with the slow and fast corners loaded, and
reported at the slow corner on estimated wires with ideal clocks. On eight
threads the floorplan took 9 s and the placement 41 s, and the whole place
target, with the reports, the picture and the layout check, 78 s.

Two runs before it differed in one point each. In place-06 the x positions of
the SRAM columns were rounded to the site grid, and the four SRAMs of the east
column ended 0.16 um past the core's east edge, which the layout check
reported; the columns are now rounded down. In place-07 the flow's SDC left
scan_enable without a delay once its case analysis was lifted, and all
27,237 scan-enable pins were unconstrained endpoints; the wrapper now gives it
the scan ports' budget of 30% of the core period.

Floorplan
---------

============================= =====================================
die                           3037.44 um x 2169.72 um (1.40 : 1)
core                          3017.28 um x 2147.04 um, 10.08 um and 11.34 um in
SRAM columns                  at 10.08, 1126.56 and 2242.56 um, gaps of 332 um
netlist area with scan flops  3,757,999 um2, 58.0% of the core
placed area                   3,940,629 um2, 60.8% of the core
scan                          15 chains of 1,790 or 1,791 on core_clk,
                              one of 281 on axi_clk
ties moved to SRAM pins       2,472
============================= =====================================

Timing
------

Setup repair found 32 failing endpoints and ended at +0.155 ns with none
failing. The worst path of each unit at the slow corner (endpoints include
the scan-enable pins):

=============================== ========= ==========
unit                            endpoints worst (ns)
=============================== ========= ==========
u_readout.u_fragment_builder        4,714     +0.155
u_trigger.u_window_sum              7,404     +0.209
u_trigger.u_local_max               1,844     +0.340
u_readout.u_jet_history            45,868     +0.351
u_trigger.u_sort stage 1            1,924     +0.513
u_trigger.u_sort stage 2            1,924     +0.552
u_trigger.u_sort stage 3            1,924     +0.393
u_trigger.u_sort stage 4              964     +0.442
u_trigger.u_sort stage 5              964     +0.588
u_trigger.u_sort stage 6              484     +0.604
u_trigger.u_sort stage 7              484     +0.713
u_readout.u_derandomizer              996     +0.851
u_trigger.u_jet_output                168     +0.926
u_readout.u_latency_ring            7,928     +1.007
u_trigger.u_tower_input             5,408     +1.012
u_registers.u_config_shadow           440     +1.091
u_readout.u_accept_queue              852     +1.179
=============================== ========= ==========

The worst path is the CRC update of the fragment builder (emit_data[1] to
crc[8]). Every sort stage keeps at least 0.39 ns, so two compare-exchange
levels a stage fit on placed wires. The window sums and the seed test follow
the CRC within 0.2 ns.

Hold was not repaired. With ideal clocks, 390 SRAM inputs miss it, the worst
by 0.68 ns at the slow corner and 0.28 ns at the fast corner
(latency_ring g_sram[6] A_DIN[58]). No register misses hold.

Routing estimate
----------------

Global routing of the placement overflowed by 266 tracks::

    Metal2   455307  210677  46.27%   0 / 1 / 191
    Metal3   849336  355859  41.90%   1 / 0 /  70
    Metal4  1345788  583510  43.36%   0 / 1 /   4
    Tightest area (201.6, 1252.8) (230.4, 1281.6) um: 106% of what
    detailed routing can fill; 0.1% of the die is above 100%.

A static drop estimate on the placement, with every net toggling at 0.2 of
the clock (266 mW at the slow corner, more than the workload will give),
stayed under 0.5 mV on average. Ten cells beside three clock gates dropped
more than 3% (7.0% at the worst), because before the tree each gate drives
its whole unit's clock pins alone. The sign-off drop is taken on the routed
layout with the workload's activity.

Both supply nets passed the grid's connectivity check, the layout check
passed (utilisation, keep-outs, pin sides, SRAM orientation, layers and
chains), and the early sign-off run on the place-07 DEF passed its lock,
constraint and exception checks.

Not yet run: the clock tree, hold repair, routing, extraction, the static IR
drop and the full sign-off. Slacks rest on estimated wires and ideal clocks.
