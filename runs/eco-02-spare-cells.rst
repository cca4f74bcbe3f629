eco-02: spare cells on the release 1.1 layouts
==============================================

The spare stage (``flow/spare_place.tcl``, ``flow/spare_route.tcl``) ran on
the final routed databases of ``base-eco`` and ``pileup-eco`` as built at
commit ``d30622f``, four threads each, and made ``base-spare`` and
``pileup-spare``. The design is the plan's section Spare cells. The figures of
the last run are of commit ``dc594fd``, whose layouts are byte for byte those
that the release run must rebuild.

First run
---------

Both layouts took their 123 clusters, 2,460 cells and 615 tie nets, with no
released cell moved and no router violation left. Placement, tie nets and
the incremental global route took under a minute, detailed routing under ten
seconds. In the pile-up layout one spare flip-flop of cluster 6_0 found no
free run of 35 sites in its grid cell, in the west of the trigger path, and
took the nearest outside it, as the plan allows.

Detailed routing started from 1,176 (base) and 1,526 (pile-up) violations,
almost all shorts and spacing on Metal2 between the new pins and released
wires over them, and cleared them in five to ten passes by rewiring the
released nets in the way. Sign-off's ``frozen`` check then counted::

    base-spare    cells_added 2460  cells_moved 0  cells_removed 0  cells_resized 0  nets_rerouted 1396
    pileup-spare  cells_added 2460  cells_moved 0  cells_removed 0  cells_resized 0  nets_rerouted 1625

The pile-up layout missed its goal of 1,600 nets. A comparison of the routed
DEFs showed 1,015 released nets rewired beside the 615 new ones, every one of
them within 10 um of a spare, so the cause is the spares' pins under released
wires, not the tie nets' paths.

Attempts on the nets rerouted
-----------------------------

1. Tie cells at the centre of their loads, not at the cluster's centre. The
   tie nets' half-perimeter fell from 26,664 to 23,641 um (base) and from
   32,768 to 28,116 um (pile-up), but the rewired nets did not move: 1,395
   and 1,629. Not kept.
2. Each site also costs 1.5 um for every released Metal2 wire or Via1 over
   it, within 10 um of the nearest free site of its run
   (``flow/spare_wires.py`` reads them from release 1.1's DEF). With the ties
   of attempt 1, the first violations fell to 1,001 and 1,376, and the goal
   was met. Kept (commit ``dc594fd``).

=============================== ========== ========== ========== ==========
figure                          base,      pile-up,   base,      pile-up,
                                first      first      attempt 2  attempt 2
=============================== ========== ========== ========== ==========
nets rerouted (goal 1,600)      1,396      1,625      1,297      1,569
first detailed-route violations 1,176      1,526      1,001      1,376
setup, ``func``, slow (flow)    +0.292 ns  +0.112 ns  +0.327 ns  +0.115 ns
hold, fast (flow)               +0.035 ns  +0.051 ns  +0.034 ns  +0.051 ns
worst reach of a spare kind     206.3 um   212.3 um   215.3 um   212.8 um
=============================== ========== ========== ========== ==========

The slacks are the flow's final report on sign-off's extraction. Release 1.1
read +0.327 / +0.114 ns setup and +0.035 / +0.051 ns hold there. The wire cost
moved some flip-flops away from the centre, and their reach rose to 215.3 um
in the base layout, still within the 220 um of the plan. The pile-up layout's
incremental global route reported an overflow of 16 after the tie nets, which
it rerouted to one gcell edge over its adjusted capacity by one track, with
free tracks left.

Own checks and sign-off
-----------------------

The layout check of both layouts passes every item but one::

    spare cells 0.652% (2460 cells, 36377 um2)
    final layout 68.06%, at most 68.1          (pile-up 72.21%, at most 72.3)
    spare clusters 123 of 123, 2460 cells, 0 not of the planned mix
    spare inputs 4428, 0 of them off the tie nets of their cluster, spare outputs connected 0, tie nets 615 with 0 other pins
    FAIL 33 spare clusters without an ungated clock net with room within 220 um   (pile-up 20)

The scan shift check leaves out the 246 spare flip-flops and passes in both,
and the clock report is release 1.1's. The first run's base layout passed
every sign-off check that was reached (lock, design, size, structure,
placement, equiv, bench, antenna, grid, crossings, frozen, coverage,
electrical, parasitics, corners, slack, macros, power) before the run was
killed for memory by runs beside it. The final layouts are signed off in the
release run.

Clock reach not met
-------------------

The plan expects an ungated clock net with room for one more sink within
220 um of every cluster's spare buffer. The trees have 552 (base) and 590
(pile-up) ungated nets, 222 and 393 of them with fewer than eight sinks, but
33 and 20 clusters are farther than 220 um from any of them, up to 544 um.
They are 9 to 10 of the 18 channel clusters, where the nearest such net is
usually an SRAM clock buffer's, and band clusters in rows 1 to 4 above the
south SRAMs, whose registers sit behind the slot gates. A survey measuring to
the routed wires of these nets rather than their pins still left 14 and 11
clusters out of reach, and counting the gated nets as well would leave 3 and
1, but a spare flip-flop behind a slot gate sees no edge in the phases where
the gate is closed (finding C5), so those nets cannot serve. Room in the tree needs a new clock
tree, which an ECO on the routed layout cannot build. No layout attempt was
made. The miss is listed in ``signoff/pending`` (``layout_spare_clock``), and
the layout check reports it as open there. A spare flip-flop in one of these
clusters can still be clocked in metal through a longer leg, or through the
spare buffer of a nearer cluster.

Not run
-------

The kit's extra DRC rules were not run on the spare layouts. The reach is
measured between cell centres in x plus y, not on routed wire.
