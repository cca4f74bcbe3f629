First full sign-off of the base (full-snap2c)
=============================================

The routed base of route-05 (layout at commit 935ffee, RTL frozen at 23c008e)
was copied to build/flow/snap2 and judged by the whole sign-off run in both
modes at the slow, typical and fast corners. It took 38 minutes with six
jobs. Every check passed except ``record``, which needs a row of
``runs/signoff.csv`` under the run's name; the base's row was then recorded
with ``--record`` on the same layout (build/signoff/record-base).

Two earlier attempts on the same layout did not finish. Both were ended by
the machine running out of memory while the kit's extra DRC rules ran in
tiles beside the power and gate-level simulations, and their KLayout
processes kept running after the run had ended. The extra rules are now left
out as at a release of a block of this size (``[decks] extra_rules = false``),
and the main rules run on every run. A run on route-05's predecessor
(full-snap1) had shown the failures fixed before this one: a cell and a net
of one name in the scan_enable tree, which stopped the netlist reader of the
logic checks, a tree buffer driving ten SRAM clock feeds, the unused AXI
inputs, and feed points that lay on no strap.

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL jfr_slice-snap2 (not signed off): 29 passed; failed: record

=============================== ===================
figure                          value
=============================== ===================
setup slack, func slow          +0.102 ns
setup slack, shift slow         +0.042 ns
hold slack, func fast           +0.046 ns
hold slack, func slow           +0.151 ns
core_clk latency, skew          2.35 ns, 0.293 ns
port skew                       0.080 ns
clock-pin slew                  66 ps
hold buffers (flow)             3,304
utilization (placed)            66.6%
power, workload                 107.0 mW (30.7 mW in the SRAMs)
static IR drop                  0.13% (1.57 mV)
router violations               0
=============================== ===================

Not judged in this run: the kit's extra DRC rules and the density rules, the
inside of the SRAMs (kit black boxes), and the pile-up revision.
The IR drop assumes the chip feeds the TopMetal1 straps from TopMetal2 rails
400 um apart at every second strap of each net; with the real feed of the
chip the figure must be checked again.
