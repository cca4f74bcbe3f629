Base at 5 eta rows through GDS (place-09, route-03, route-04)
=============================================================

The 5-row netlist (96,624 cells, 24,606 registers) was placed in the outline
sized for it, 2884.32 um by 2060.10 um, and taken through the clock tree,
global and detailed routing, antenna repair, fill, extraction and the GDS
merge with ``make final``. On eight threads the whole run took 3 min 4 s:
floorplan 5 s, placement 42 s, clock tree and its repair 43 s, global routing
and its repair 19 s, detailed routing 18 s, final report 8 s and the GDS
merge 21 s.

.. image:: route-04-base.png

Fanout at the tree
------------------

Sign-off of route-03 passed slack and clocks but failed the fanout limit on
one tree buffer::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_3_2_0_core_clk/X 10 (at most 8)

Two SRAM clock feeds had been hung on that buffer, which already drove eight
pins. The feed now passes over tree buffers with eight loads, and route-04
has no net over eight loads. The nets that the hooks create were then renamed
apart from their cells, since a cell and a net of one name stop the netlist
reader of sign-off's logic checks; the layout rebuilt with the new names gave
the same figures as route-04, in the flow and at sign-off.

Results
-------

=================== ============ ============
                    route-03     route-04
=================== ============ ============
setup, slow (ns)    +0.287       +0.268
hold, slow (ns)     +0.094       +0.124
setup, fast (ns)    +2.150       +2.137
hold, fast (ns)     +0.051       +0.055
hold buffers        2,858        2,762
utilisation         64%          64%
=================== ============ ============

These slacks are the flow's, on one extraction for both corners. Global
routing overflowed by 641 tracks before repair (Metal2 to Metal5), and
detailed routing ended with no violation in the sixth iteration (5,952, 638,
289, 86, 30, 0). Antenna repair placed 53 diodes after global routing and 8
after detailed routing, and check_antennas then found none. No signal or
clock wire uses TopMetal1 or TopMetal2. Fill cells are sg13g2_fill_1 to _8,
without decaps.

Clock tree of route-04, registers only, each at the mean of its early and
late arrival:

========= ====== ========= ========= ========= =========
clock     corner registers mean (ns) range (ns) skew (ns)
========= ====== ========= ========= ========= =========
core_clk  slow   24,355    2.220     2.10-2.32 0.223
core_clk  fast   24,355    0.981     0.94-1.03 0.090
axi_clk   slow   251       2.283     2.28-2.29 0.006
axi_clk   fast   251       0.967     0.97      0.003
========= ====== ========= ========= ========= =========

The core_clk tree holds 4,727 buffers of size 4 to 16 in 11 to 14 levels
(the builder's own report: 2.22 to 2.36 ns, 146 ps of skew, at most 8 loads),
and axi_clk 41 tree buffers behind a chain of 13 delay buffers at its port. The twelve SRAM
clock pins see the clock at 1.61 to 1.80 ns at the slow corner, 0.42 to 0.61
ns before the core_clk registers' mean, through 47 buffers and repeaters.
The scan_enable tree has 2,713 buffers in five levels.

Sign-off
--------

``signoff run signoff/jfr_slice.toml --only slack,electrical,clocks`` on the
routed DEF of each run, both modes at the slow, typical and fast corners with
its own extraction:

============================ ============ ============
                             route-03     route-04
============================ ============ ============
slack (39 items)             pass         pass
electrical (19 items)        fail, 6      pass
clocks (16 items)            pass         pass
setup, func slow (ns)        +0.027       +0.234
hold, func fast (ns)         +0.045       +0.046
setup, shift slow (ns)       +0.087       +0.235
clock latency (ns)           2.428        2.440
clock skew (ns)              0.319        0.284
port skew (ns)               0.155        0.137
clock slew (ps)              64.6         66.3
============================ ============ ============

The flow read setup 0.26 ns better than sign-off in route-03 and 0.03 ns
better in route-04, so its slack alone does not show whether a layout passes.
The worst shift-mode setup path of route-03 was core_reset_n to the reset pin
of a jet history register under test_mode, 5.84 ns against the 6.237 ns
bound.

Not run here: the rest of sign-off (DRC, LVS, the power grid, IR drop,
equivalence of the routed netlist), and timing of the shift mode in the flow,
where only sign-off times the resets that reach every register under
test_mode. The merged GDS carries the pins on the kit's pin datatype (2)
over the drawn metal, with labels on datatype 25, so no copy of pin shapes
was needed.
