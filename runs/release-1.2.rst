Release 1.2
===========

Release 1.2 of ``jfr_slice`` is commit ``03869d4``. It adds 123 clusters of
spare cells to both layouts of release 1.1 by a stage on their routed
databases (run record eco-02). The release run cloned that commit into an
empty folder, linked an empty build folder, and ran alone on the machine,
with nothing else started beside it::

    make signoff SIGNOFF_FLAGS=--record
    make handoff
    make check-liberty REVISION=base      # and the five other revisions, side by side
    make floorplan-image

It started at 08:25:39 UTC and ended at 11:57:40 UTC, after 12,721 s (3 h 32 min).

``make signoff`` laid out both revisions of release 1.0 from synthesis, made
the counter clear and then the spare cells on each routed layout, and ran
the whole sign-off of the six layouts one after the other at 12 threads, the
own checks of each layout beside the next sign-off, and the pin comparison of
the six final DEFs. It exited 0 after 11,259 s (3 h 8 min). ``--record``
wrote the figures of all six layouts to ``runs/signoff.csv``, with the same
values as the committed file, which is therefore unchanged.

All six final DEFs are byte for byte those of the development build, on which
the spare stage was judged (``runs/eco-02-spare-cells.rst``) and which
``runs/signoff-02-spare.rst`` signed off from an earlier clone.

Sign-off
--------

::

    SIGNOFF PASS jfr_slice-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-pileup: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-base-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-pileup-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-base-spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-pileup-spare: 30 passed; not applicable: rebuilt, levels, faults, record

Each spare revision's ``frozen`` check held its pins, pin order, outline,
placement and clock tree to its release 1.1 layout of the same run, with 0
changes and the 246 spare flip-flops excepted, and its goals held the cells
added to exactly 2,460 and the nets rerouted to at most 1,600, with no cell
moved, removed or resized. The ``rtl`` check proved all but 33 (base-spare)
and 908 (pileup-spare) of 77,360 and 78,371 compare points and covered the
rest (the CRC register, and in the pile-up revision also the accept queue's
record flags) with 64 random runs of 20,000 cycles, as in release 1.1.

Notes that sign-off printed and that bear on the result: the kit's extra DRC
rules were not run (``decks.extra_rules`` is false) and density was not
checked; the SRAMs are black boxes to DRC and LVS; the RC rules are nominal
only, scaled by 1.12 and 0.88 for the slow and fast corners; sign-off does
not prove the SRAM read multicycle paths at ``constraints/jfr_slice_func.sdc``
lines 61 and 63, which rest on the bench's assertions
``assert_capture_timing`` and ``assert_read_spacing``, as in every release.

=============================================== ============== ==============
figure                                          base-spare     pileup-spare
=============================================== ============== ==============
setup slack, ``func``, slow / fast (ns)         +0.326 /       +0.115 /
                                                +2.222         +2.216
setup slack, ``shift``, slow / fast (ns)        +2.188 /       +2.046 /
                                                +4.718         +4.660
hold slack, ``func``, slow / fast (ns)          +0.183 /       +0.244 /
                                                +0.049         +0.050
hold slack, ``shift``, slow / fast (ns)         +0.183 /       +0.244 /
                                                +0.049         +0.050
``core_clk`` latency, skew, slow (ns)           2.272, 0.260   2.290, 0.235
port register skew, slow (ns)                   0.103          0.113
worst clock slew (ps)                           53.7           80.2
cells added, of them ties                       2,460, 615     2,460, 615
cells moved, removed, resized                   0, 0, 0        0, 0, 0
nets rerouted (goal at most 1,600)              1,297          1,569
registers (spare flip-flops not counted)        24,609         24,946
cells placed                                    132,759        152,065
utilisation, final                              68.06%         72.21%
wire length (m)                                 10.91          12.10
power, workload, typical (mW)                   111.37         116.66
  of it in the SRAMs (mW)                       30.85          30.85
static IR drop, worse rail                      0.16%          0.16%
router violations, DRC, LVS                     none           none
global routing overflow, incremental route      none           1 gcell edge,
                                                               1 track over
jet latency, cycles a fragment                  11, 59         11, 59
line / branch coverage                          99.8% / 99.8%  99.8% / 99.8%
mutants caught, all / control                   93% / 95%      97% / 95%
=============================================== ============== ==============

The slacks, power and IR drop equal those of release 1.1 in this run within
1 ps and 0.1 mW. The global routing overflow is the spare stage's incremental
route of the 615 tie nets (``6_0_spare_place.log``): none in the base layout,
and in the pile-up layout one gcell edge over its adjusted capacity by one
track after rerouting, with free tracks left, which the router wired with no
violation. Release 1.0's and release 1.1's figures came out as in their own
release runs.

Own checks
----------

=================================== ======================= =======================
check                               base-spare              pileup-spare
=================================== ======================= =======================
scan shift, routed netlist          16 chains, 24,609 flops 16 chains, 24,946 flops
                                    (246 spare flops left   (246 spare flops left
                                    out)                    out)
clock report, slow and fast         passed                  passed
layout check, final layout          68.06% (at most 68.1)   72.21% (at most 72.3)
layout check, scan links            24,625 as the chain     24,962 as the chain
                                    file orders them        file orders them
spare clusters, planned mix         123 of 123, 2,460 cells 123 of 123, 2,460 cells
spare inputs off their tie nets,    0 of 4,428, 0, 615 with 0 of 4,428, 0, 615 with
outputs connected, tie nets         no other pin            no other pin
worst reach of a spare kind         215.3 um (at most 220)  212.8 um (at most 220)
spare clock item (open, listed)     33 clusters beyond      20 clusters beyond
                                    220 um, worst 544.4 um  220 um, worst 423.1 um
=================================== ======================= =======================

The layout check passed on both spare layouts, and reported the clock item
as open because ``signoff/pending`` lists it as ``layout_spare_clock``::

    spare clocks 222 of 552 ungated tree nets with room for a sink, worst cluster spare_2_5 at 544.4 um from sram_clock_buffer_3_2_net, at most 220
    open: 33 spare clusters without an ungated clock net with room within 220 um (listed in signoff/pending)
    spare clocks 393 of 590 ungated tree nets with room for a sink, worst cluster spare_1_9 at 423.1 um from sram_clock_buffer_3_2_net, at most 220
    open: 20 spare clusters without an ungated clock net with room within 220 um (listed in signoff/pending)

The own checks of releases 1.0 and 1.1 passed as in their release runs: scan
shift, clock report and layout check on all four, the four-state reset check
on all four, and the reset runs from random start states on both release 1.1
layouts (40 of 40 passed each). Every own-check status file of the six
layouts reads 0.

The six final DEFs matched ``doc/jfr_slice.pins`` (577 signal pins each), and
each of the five others matched the base's final DEF::

    PASS: 579 pins of build/flow/pileup-spare/results/ihp-sg13g2/jfr_slice/pileup-spare/6_final.def equal those of build/flow/base/results/ihp-sg13g2/jfr_slice/base/6_final.def in name, order, layer and shape; die area equal

Landing check
-------------

The landing check did not run beside the release run. After it, ``make ci``
on a clean clone of ``8150e2b`` (the release commit with this record, the
spare clock leg script and the documents), with an empty home folder, passed
in 28 min 9 s alone on the machine.

Views
-----

``make handoff`` exited 0 after 872 s more, writing the views of the six
layouts side by side into ``build/handoff/REVISION`` with a ``SHA256SUMS``
file (672, 803, 673, 805, 679 and 811 MB): the GDS, the LEF abstract, the
final netlist, the pin order, the scan chain order, Liberty and SPEF at the
slow, typical and fast corners, standalone SDC of the ``func`` and ``shift``
modes, and for the spare layouts the spare list. Its own checks passed on all
six::

    PASS: 577 signal pins and 2 supply pins equal in name, direction, use, layer and shape; size 2815.2 by 2018.52 um; obstructions on Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
    sdc check: passed, build/handoff/base-spare-work/jfr_slice_func.sdc read with no warning
    sdc check: passed, build/handoff/base-spare-work/jfr_slice_shift.sdc read with no warning

The LEF abstract of each spare layout passed the comparison with its release
1.1 abstract of the same run, and is byte for byte equal to it, as are the
pin order and the chain file::

    PASS: build/handoff/base-spare-work/jfr_slice.lef against the released build/handoff/base-eco/jfr_slice.lef: size 2815.2 by 2018.52 um, 577 signal and 2 supply pins equal in name, order, direction, use, layer and shape; ...

(and the same for ``pileup-spare`` against ``pileup-eco``). The spare lists
were written and checked::

    spare list: PASS, 123 clusters of 20 cells in the planned mix, 2460 spare cells, 615 tie nets with the planned loads, written to build/handoff/base-spare/jfr_slice.spares
    spare list: PASS, 123 clusters of 20 cells in the planned mix, 2460 spare cells, 615 tie nets with the planned loads, written to build/handoff/pileup-spare/jfr_slice.spares

``make check-liberty`` then ran on the six revisions side by side and passed
at every corner of each::

    PASS: 1098 port slacks of the view within 0.01 ns of flat timing

``make floorplan-image`` drew ``runs/release-1.2-floorplan.png`` from this
run's base-spare layout, byte for byte the committed picture.

Spare clock legs
----------------

After the run, ``scripts/spare_clock_legs.py`` measured on the two spare
layouts of this run how far each cluster's spare buffer lies from an ungated
clock net with room for one more sink (the layout check's clock item), both
to the nearest pin, as the layout check measures, and to the nearest point of
the net's routed wires, and for each cluster still beyond 220 um the leg from
the spare buffer of the nearest cluster within reach. It ran as::

    python3 scripts/spare_clock_legs.py FINAL.def sg13g2_stdcell.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef

and exits 1, as seen on release 1.1's base layout, when the layout has no
spare buffer (``FAIL no spare buffer``). Its pin figures repeat the layout
check's (33 and 20 clusters, worst 544.4 and 423.1 um)::

    base-spare:   clusters beyond 220 um: 33 to the nearest pin, 14 to the nearest routed wire
                  longest leg to a routed wire: cluster 2_5, 508.0 um, 98.6 fF, to sram_clock_buffer_2_4_net
                  longest leg through a lent buffer: cluster 2_5 from 2_3, 376.7 um, 73.1 fF
    pileup-spare: clusters beyond 220 um: 20 to the nearest pin, 11 to the nearest routed wire
                  longest leg to a routed wire: cluster 2_14, 390.7 um, 75.8 fF, to clknet_leaf_337_core_clk
                  longest leg through a lent buffer: cluster 0_0 from 0_1, 270.6 um, 52.5 fF

The legs are x plus y, the routed length without detour, and the
capacitances use the plan's 0.194 fF/um at the slow corner. The integration
guide's section Release 1.2 gives both ways; neither leg has been timed. The
item stays open in ``signoff/pending`` as ``layout_spare_clock``.

Time and memory
---------------

The machine's memory in use was sampled every 20 s through the run
(``free``, used memory, of 47 GB):

========================================= ========== ========== ===========
part of the run                           from       to         peak memory
========================================= ========== ========== ===========
synthesis, layouts, counter clear, spares 08:25:39   08:38:15   4.4 GB
sign-off ``base``                         08:38:15   09:00:27   34.6 GB
sign-off ``pileup``                       09:00:36   09:27:35   43.2 GB
sign-off ``base-eco``                     09:27:49   09:54:14   36.4 GB
sign-off ``pileup-eco``                   09:54:25   10:24:47   37.9 GB
sign-off ``base-spare``                   10:25:00   10:54:16   38.1 GB
sign-off ``pileup-spare``                 10:54:28   11:28:19   40.3 GB
own checks of the last layout, pins       11:28:19   11:33:18   13.2 GB
``make handoff``, six side by side         11:33:18   11:47:50   5.8 GB
``check-liberty``, six side by side       11:47:50   11:57:40   8.6 GB
========================================= ========== ========== ===========

The sign-offs took 22.2, 27.0, 26.4, 30.4, 29.3 and 33.9 minutes, each with
the own checks of the layout before it running beside it (the first alone).
The six layouts were final by 08:36:10, before the first sign-off began. The peak of the
whole run was 43.2 GB, during the pile-up sign-off with the base layout's own
checks beside it; it was 41.7 GB in ``runs/signoff-02-spare.rst``.

Not run
-------

The kit's extra DRC rules and the density rules were not run on any layout
of this run. On the spare layouts they have never run: the record was
committed with less than two and a half hours left before the session's
landing window, so ``make drc-extra`` (about 100 minutes a layout) was left
for a later change. They ran once on both release 1.1 layouts
(``runs/drc-01-extra-rules.rst``). The Liberty views were compared with flat
timing of each routed block, not used in a chip-level run. The spare clock
legs above were measured, not timed.
