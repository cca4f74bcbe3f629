Clock tree margin (cts-06)
==========================

In route-05 the ``core_clk`` registers see the clock 2.35 ns after the port
with 0.293 ns of spread at sign-off, while the tree builder reported 136 ps on
the placed design. With 5% OCV each nanosecond of tree that the launch and
capture registers do not share costs about 0.1 ns of setup, so the depth and
the spread of the tree were examined on the route-05 layout, and then trees
were laid out from the route-05 placement and judged by sign-off.

Where the spread comes from
---------------------------

Sign-off's latency and skew are the late arrivals at the register clock pins
of the slow corner, without derates, over registers only. The SRAM clock
pins, their feeds and the ``axi_clk`` delay chain are not part of either
figure. Timed in one session on the same route-05 layout, with the flow's own
parasitics and with those that sign-off extracted, the registers read:

=================================== ========= ========= ========= ===========
parasitics, derates                 min (ns)  mean (ns) max (ns)  spread (ns)
=================================== ========= ========= ========= ===========
flow's extraction, none             2.083     2.172     2.271     0.188
flow's extraction, 5% late          2.187     2.281     2.385     0.197
sign-off's slow extraction, none    2.253     2.346     2.547     0.294
sign-off's slow extraction, 5% late 2.366     2.463     2.674     0.308
=================================== ========= ========= ========= ===========

The derates add only 10 to 15 ps of spread. The step from 0.188 to 0.294 ns is
the extraction. Sign-off's slow corner makes every register later, by 0.129
to 0.300 ns, and most on branches whose last levels are long wires. The
latest registers (``u_jet_history.g_entry[22]``) hang behind their clock gate
through 1.3 mm of wire in three levels, and the net delays of that branch grow
from 0.002 to 0.031 ns a level in the flow to 0.008 to 0.083 ns at sign-off.
The earliest (``u_sort.g_stage[5]``) sit in a compact branch of short nets,
which both extractions read alike. The rest of the gap, from 136 ps to
0.188 ns, lies between the builder's placement estimate and the routed
layout.

Clock gates were suspected first, since placement leaves them on average
0.52 mm and up to 1.85 mm from the centre of their registers. Moving each
gate to that centre before the tree (cts-06b) changed nothing, because the
builder already moves every gate there. The gated groups themselves are wide
(a jet history entry spans up to 3 mm), so their branches end in long wires
wherever the gate stands.

The worst setup paths are of two kinds in every tree: from
``u_jet_history.named_index`` to ``named_entry_jets``, whose capture side lies
behind the clock gate ``u_named_gate`` and sees the clock 0.24 to 0.35 ns
before the launch side, and from ``cfg_seed_threshold`` to
``u_local_max.candidates``.

Trees tried
-----------

Every tree started from the placement of route-05 (route-06 for the pile-up
revision) and was laid out through detailed routing and the final report with
the flow of its row. cts-06a to cts-06d also carry the reset trees of
``runs/shift-01-reset-tree.rst``. Latency and skew are sign-off's figures at
the slow corner, slack comes from sign-off's ``--only slack``, and hold cells
are those that the repairs after the tree and after global routing inserted.

=========================== ======= ======= ======= ======= ======= ======= ======= ========
tree                        latency skew    setup   setup   hold    hold    hold    overflow
                            (ns)    (ns)    func    shift   slow    fast    cells   at GRT
                                            (ns)    (ns)    (ns)    (ns)
=========================== ======= ======= ======= ======= ======= ======= ======= ========
route-05, buffers 4 to 16   2.345   0.293   +0.102  +0.042  +0.151  +0.046  3,284   928
cts-06a, as route-05        2.502   0.278   +0.034  -0.308  +0.169  +0.018  2,931   539
cts-06b, gates moved first  2.385   0.238   -0.016  +2.032  +0.171  +0.031  2,972   457
cts-06c, buffers 8 and 16   2.214   0.229   +0.108  +2.125  +0.178  +0.049  3,032   640
cts-06d, as cts-06c         2.192   0.255   -0.005  +2.325  +0.149  +0.037  3,529   825
route-06 (pile-up)          2.303   0.255   -0.037  +0.559  +0.214  +0.051  2,900   808
shift-01, pile-up           2.320   0.239   +0.031  +2.143  +0.221  +0.028  3,603   1,016
=========================== ======= ======= ======= ======= ======= ======= ======= ========

cts-06a repeats the route-05 tree with the first reset trees, whose shift
recovery failed as the shift record explains. The spread of the trees of size
4 to 16 (cts-06a, cts-06b) fell only where the jet history branches came out
shorter, and the worst setup stayed on the ``named_entry_jets`` paths.

With buffers of size 8 and 16 alone (cts-06c), the builder's own latency fell
from 2.18 to 2.33 ns to 1.99 to 2.14 ns. Sign-off reads the base tree 0.13 ns
earlier than route-05 and 64 ps narrower, and the ``named_entry_jets`` paths
rose to +0.203 ns. The worst base path is now a sort stage
(``g_stage[6]`` to ``g_stage[7]``, +0.108 ns). The layout takes 17,000 um2 more
than route-05. cts-06d is the same flow after the reset tracing was made
independent of the cells that synthesis chose, and is the base layout of
this flow.
It came out 0.022 ns earlier than cts-06c but with the ``u_named_gate``
branch 0.26 ns before its launch registers again, and misses setup by
0.005 ns on two ``named_entry_jets`` ends (0.008 ns in all)::

    slack max setup -0.005386 u_readout.u_jet_history.named_entry_jets[118]$_DFF_PP0_/D u_readout.u_jet_history.named_index[6]$_DFF_PP0_/Q

In the pile-up revision the same flow gave a tree 0.017 ns later than
route-06 and 16 ps narrower, so the shorter latency of the base does not
carry over as such. Setup at the slow corner rose from -0.037 to +0.031 ns,
and sign-off's slack check passed in every mode and corner on the pile-up
layout for the first time. Its worst path moved from the seed threshold to
the window sums' pile-up offset (``data_q[80]`` to
``bias_less_offset_q[72]``). Fast-corner hold fell from +0.051 to +0.028 ns.

The buffer list of cts-06c is kept, because it took 0.13 to 0.15 ns of
latency off the base tree in both runs, and the pile-up revision passed with
it. The margin on the ``named_entry_jets`` paths is not closed by it: their
capture side behind ``u_named_gate`` still lands 0.24 to 0.35 ns early in
three of the four base runs, and needs that branch delayed on purpose.

Not checked
-----------

Each tree was laid out once from one placement. The runs differ from each
other in their repairs about as much as in their trees (route-05 and cts-06a
have the same tree settings and differ by 0.07 ns of setup), so differences
under about 0.05 ns are not read as the tree's. A trunk of the designer's own
and a tree built on an RC estimate scaled to sign-off's extraction were not
tried. Sign-off's clocks, electrical and antenna checks were not run on these
layouts.
