First clock tree (cts-01)
=========================

The tree step ran once on the place-06 database with the flow's stock tree
settings (clusters of 8, buffers every 100 um) and the repair behind the
tree, to find what the clock tree needs before it is worked on. It took
124 s on eight threads.

=================== ============== ============= ===========
clock               sinks          latency (ns)  skew (ns)
=================== ============== ============= ===========
core_clk            26,863         2.39 to 3.34  0.956
axi_clk             281            0.75 to 0.75  0.008
=================== ============== ============= ===========

The core_clk tree took 19,735 buffers at a depth of 20 to 34, and with the
tree the utilisation rose from 61% to 64%. The repair behind the tree then
met setup (+0.001 ns, from -0.594 ns) and hold at its 0.1 ns margin, for
10,932 hold buffers (+2.5% of area, 66% utilisation in all). Most hold
endpoints were scan inputs (SCD), which the flow times with scan_enable
free::

    Found 10387 endpoints with hold violations.
        0 |       0 |       0 |   +0.0% |  -2.143 | -222.156 | u_registers.u_config_shadow.cfg_row_thresholds\[36\]$_DFF_PP0_/D
    final |      30 |   10932 |   +2.5% |   0.100 |    0.000 | u_readout.u_jet_history.g_entry\[61\].jets\[129\]$_DFF_P_/SCD

The axi_clk tree is 1.6 to 2.6 ns earlier than the core_clk tree, against
the plan, which builds it to the core_clk insertion delay. Its crossings
with the core met here only through repair.

Work for the tree step: bound the skew, balance axi_clk to the core_clk
insertion delay, clock the SRAMs early, and cut the depth with larger
buffers over longer distances. Chains ordered along the leaves of the tree
would need fewer hold buffers on the scan inputs.

Not checked: routing, extracted timing and sign-off of this tree.
