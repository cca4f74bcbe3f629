Scan shift and clock report (route-05)
======================================

The routed base of route-05 was checked by the project's own scripts:
``make scan-shift clock-report xcheck`` and the layout check. Together they
took about 2 minutes, and every check passed.

Scan shift
----------

``scripts/scan_shift.sh`` builds the final netlist with cell models written
from the slow Liberty of the kit. It holds ``test_mode`` and ``scan_enable``
high and both resets inactive, and clocks ``core_clk`` and ``axi_clk``
together at 40 ns for 2,136 cycles. Each chain gets its own pseudo-random
pattern, and its ``scan_out`` must repeat that pattern delayed by exactly the
chain's length in the chain list. The functional enable of the 103 clock gates
is held off in their model, so a register behind a gate shifts only through
the gate's test enable. Building and running the simulation took 5 s.

================================== ========= ======= ======================
chains                             clock     flops   result
================================== ========= ======= ======================
0, 3, 6, 9, 12                     core_clk  1,623   pass, 513 bits each
1, 2, 4, 5, 7, 8, 10, 11, 13, 14   core_clk  1,624   pass, 512 bits each
15                                 axi_clk   251     pass, 1,885 bits
================================== ========= ======= ======================

The 24,606 flops of the chain list equal the scan flops of the netlist.

Clocks
------

``scripts/clock_report.tcl`` reads the final DEF, SPEF and SDC with the
Liberty of one corner, cells and SRAM, in each session. A register counts
with the mean of its early and late clock arrival. The port registers are
the registers that capture from ``tower_*``, ``l1_accept``, ``bc_reset``,
``readout_ready`` and the AXI inputs, and those that launch to ``jet_*``,
``readout_*`` and the AXI outputs. Each session took about 60 s, mostly
reading the layout and parasitics.

========= ====== ========= ======= ======= ======= ======= ======== ========= =======
clock     corner registers min     mean    max     spread  at ports port skew bound
                           (ns)    (ns)    (ns)    (ns)             (ns)      (ns)
========= ====== ========= ======= ======= ======= ======= ======== ========= =======
core_clk  slow   24,355    2.082   2.171   2.270   0.188   438      0.057     0.500
axi_clk   slow   251       2.158   2.161   2.165   0.007   80       0.004     0.500
core_clk  fast   24,355    0.916   0.951   0.996   0.080   438      0.027     0.500
axi_clk   fast   251       0.913   0.915   0.917   0.004   80       0.002     0.500
========= ====== ========= ======= ======= ======= ======= ======== ========= =======

The bound is that of sign-off's clocks check for a block with macros. The
twelve SRAM clock pins see the clock at 1.478 to 1.780 ns at the slow corner,
0.391 to 0.694 ns before the core_clk mean, and at 0.647 to 0.786 ns at the
fast corner, 0.164 to 0.303 ns before it. The means agree within 1 ps with the
flow's own clock report of the same layout.

Failing inputs
--------------

Each check was given bad inputs once, and failed as follows.

=================================================== ==============================================
input                                               result
=================================================== ==============================================
``scan_in[3]`` and ``scan_in[4]`` swapped           chains 3 and 4 fail, their outputs following
                                                    the input at no delay
last flop of chain 5 listed at the end of chain 6   chain 5 follows by 1,624 cycles, chain 6 by
                                                    1,623
test enable of jet history entry 0's gate tied low  12 of 16 chains fail
one flop left out of the chain list                 fails before the simulation, with 24,605 flops
                                                    listed and 24,606 in the netlist
clock report with ``CLOCK_PORT_SKEW_NS=0.05``       core_clk fails at the slow corner, with the
                                                    tower input register ``data_q[107]`` 0.057 ns
                                                    from the mean
=================================================== ==============================================

The first fast-corner session also failed, on the SDC as the flow writes it::

    [ERROR STA-0115] library 'sg13g2_stdcell_slow_1p08V_125C' not found.
    Error: 6_final.sdc, 2878 STA-0115

Its ``set_driving_cell`` lines name the slow library, so the report now reads
a copy of the SDC without the library name at both corners.

Not checked
-----------

The shift runs in two states and without delays, so it proves the order and
connection of the chains, not their timing, which sign-off checks in the shift
mode. The SRAM outputs are left undriven, since no chain passes through them.
One extraction serves both corners of the clock report. Sign-off's own clocks
check takes every input and every constrained output for the port registers,
not only the groups named above.

``make check-layout`` would rebuild ``3_place.def``, which is older than the
placement of this run, so the layout check was run on the final DEF instead.
It passed at 66.6% utilization, with 24,606 scan flops in 16 chains.

Layout check on a bad bound
---------------------------

``scripts/check_layout.tcl`` on the final DEF of route-05 with
``CHECK_MAX_UTILISATION=50`` in place of 70 stops with::

    FAIL utilisation over 50%
    layout check: 1 failed

and exit code 1. With the committed bound it passes.
