Closure layouts of both revisions (route-09)
============================================

Both revisions were laid out from the floorplan with the flow as committed at
``ad871b6``: the corner-scaled estimates and setup margin of route-07, the
routing reserve of route-08 (pd-03), the reset trees of shift-01 and the
clock tree of buffers of size 8 and 16 (cts-06). The runs took four threads
each, side by side. The release run (``runs/release-1.0.rst``) rebuilt both
from an empty build folder and gave the same netlists, byte for byte, and the
same final slack tables.

.. image:: route-09-base.png

.. image:: route-09-pileup.png

Results
-------

Slack is the flow's final report, timed on the extraction that sign-off makes
(route-07). Before the ECO stage both revisions already met its margins
(0.04 ns of setup, 0.02 ns of hold), so the stage kept the routed layouts.

=================================== ============ ============
figure                              base         pile-up
=================================== ============ ============
cells after detailed placement      119,493      135,578
utilisation after placement         63.7%        66.9%
setup, slow (ns)                    +0.327       +0.114
hold, slow (ns)                     +0.183       +0.242
setup, fast (ns)                    +2.239       +2.191
hold, fast (ns)                     +0.035       +0.050
buffers, repair after the tree      5,016        11,464
hold buffers, after the tree        1,838        1,744
buffers, repair after global route  1,909        2,513
hold buffers, after global route    866          874
cells changed by the ECO stage      0            0
antenna diodes                      13           68
overflowing edges, global route     14           136
router violations                   0            0
=================================== ============ ============

The pile-up revision's worst path of route-06 and pd-01, from the frame
buffer to the window sums' offset registers, came out at -0.12 ns in pd-01,
where the launch registers behind the clock gate of ``g_buffer[1]`` saw the
clock 0.41 ns after the capture registers behind the window sums' gate. That
path has 32 levels of small cells and short wires, so neither the repair
before routing nor the ECO stage could gain on it by sizing or buffering,
even at 20% of area for 1% of period. With the pins along the band again the
revision met: in pd-03 at +0.044 ns after the ECO stage resized 8 cells, and
here, with the tree of cts-06, at +0.114 ns before it. Which of the two
changes gained what here was not separated.

Open
----

Global routing still ends with overflow on 14 edges in the base (8 on Metal3,
6 on Metal5) and 136 in the pile-up revision (43 on Metal2, 34 on Metal3, 49
on Metal4, 10 on Metal5). Detailed routing wired both without a violation.
