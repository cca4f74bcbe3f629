Release 1.3
===========

Release 1.3 of ``jfr_slice`` is commit ``ce8fe03``. It makes ``DROPPED_BCS``
saturate at 0xFFFF and ``ID`` read release 3, in the metal layers alone, with
18 spare gates of release 1.2 and existing nets (the specification's section
Saturation of DROPPED_BCS, run record eco-03). It is the layout for the metal
masks over release 1.2's base masks. The release run cloned that commit into
an empty folder, linked an empty build folder, and ran alone on the machine,
with nothing else started beside it::

    make signoff SIGNOFF_FLAGS=--record
    make handoff
    make check-liberty REVISION=base      # and the seven other revisions, side by side
    make floorplan-image

It started at 19:33:32 UTC and ended at 23:17:01 UTC, after 13,409 s (3 h 43 min).

``make signoff`` laid out both revisions of release 1.0 from synthesis, made
the counter clear on each routed layout, added the spare cells to those and
made the metal change on the spare layouts. All eight layouts were final by
19:46:36, 13 minutes after the start. It then ran the whole sign-off of the
eight layouts one after the other at 12 threads, the own checks of each
layout beside the next sign-off, and the pin comparison of the eight final
DEFs. It exited 0 at 22:55:27, after 12,115 s (3 h 22 min). ``--record`` wrote the figures
of all eight layouts to ``runs/signoff.csv`` (at 22:51:45), with the same values as the committed
file, which is therefore unchanged: its rows of ``jfr_slice-base-metal`` and
``jfr_slice-pileup-metal``, first written by the development runs of eco-03
from the same layouts, are this run's figures as well.

The two release 1.3 final DEFs are byte for byte those of the development
runs that eco-03 signed off and the landing check of ``4260b11`` rebuilt
(MD5 ``4105d8b9`` base-metal, ``ba3e5ac4`` pileup-metal), and so are their
final netlists, on which the long saturation run passed (MD5 ``391e3e97``
and ``61097812``, runs/saturation-01-long-run.rst).

Sign-off
--------

::

    SIGNOFF PASS jfr_slice-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-pileup: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-base-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-pileup-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-base-spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-pileup-spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-base-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-pileup-metal: 30 passed; not applicable: rebuilt, levels, faults, record

Each metal revision's ``frozen`` check held its base layers, pins, pin
order, outline, placement and clock tree, and the layers Via4, Metal5,
TopVia1 and TopMetal1, to its release 1.2 layout of the same run, with 0
changes in each of the ten items, and its goals held the cells added, moved,
removed and resized to none and the nets rerouted to at most 48::

    base_layers pass 0 changes
    pins pass 0 changes
    pin_order pass 0 changes
    outline pass 0 changes
    placement pass 0 changes
    clock_tree pass 0 changes
    layer/Via4 pass 0 changes
    layer/Metal5 pass 0 changes
    layer/TopVia1 pass 0 changes
    layer/TopMetal1 pass 0 changes

A comparison of the NETS and SPECIALNETS sections of each release 1.2 and
release 1.3 final DEF of this run (a short script outside the repository,
run once) found changed wiring in 48 nets, on Metal1 to Metal4 and their
vias only, in both revisions.

The ``rtl`` check proved all but 32 (base-metal) and 919 (pileup-metal) of
the 24,609 and 24,946 registers' next states equal to the release 1.3 RTL,
with every output, clock, reset and macro input proved, and covered the
rest with 64 random runs of 20,000 cycles, as in releases 1.1 and 1.2; the
``equiv`` check proved all of them equal to the synthesised patched RTL. LVS
compared 276,480 and 275,984 instances with no fault, and the main DRC deck
ran 590 rules with no marker.

Notes that sign-off printed and that bear on the result: the kit's extra DRC
rules were not run (``decks.extra_rules`` is false) and density was not
checked; the SRAMs are black boxes to DRC and LVS; the RC rules are nominal
only, scaled by 1.12 and 0.88 for the slow and fast corners; sign-off does
not prove the SRAM read multicycle paths at ``constraints/jfr_slice_func.sdc``
lines 61 and 63, which rest on the bench's assertions
``assert_capture_timing`` and ``assert_read_spacing``, as in every release.

=============================================== ============== ==============
figure                                          base-metal     pileup-metal
=============================================== ============== ==============
setup slack, ``func``, slow / fast (ns)         +0.326 /       +0.115 /
                                                +2.222         +2.216
setup slack, ``shift``, slow / fast (ns)        +2.179 /       +2.026 /
                                                +4.715         +4.660
hold slack, ``func``, slow / fast (ns)          +0.183 /       +0.244 /
                                                +0.049         +0.050
hold slack, ``shift``, slow / fast (ns)         +0.183 /       +0.244 /
                                                +0.049         +0.050
``core_clk`` latency, skew, slow (ns)           2.272, 0.260   2.290, 0.235
port register skew, slow (ns)                   0.103          0.113
worst clock slew (ps)                           53.7           80.2
cells added, moved, removed, resized            0, 0, 0, 0     0, 0, 0, 0
nets rerouted (goal at most 48)                 48             48
spares used (of the 1,476 spare gates)          18             18
registers (spare flip-flops not counted)        24,609         24,946
cells placed                                    132,759        152,065
utilisation, final                              68.06%         72.21%
wire length (m)                                 10.92          12.10
power, workload, typical (mW)                   111.37         116.66
  of it in the SRAMs (mW)                       30.85          30.85
static IR drop, worse rail                      0.16%          0.16%
router violations, DRC (main rules), LVS        none           none
jet latency, cycles a fragment                  11, 59         11, 59
line / branch coverage                          99.8% / 99.8%  99.8% / 99.8%
mutants caught, all / control                   93% / 95%      97% / 95%
=============================================== ============== ==============

The ``func`` slacks equal release 1.2's within 1 ps. The ``shift`` setup
slack at the slow corner is 9 and 21 ps below release 1.2's (+2.188 and
+2.046 ns) and stays over 2 ns, as in eco-03's runs. Power differs
from release 1.2's by 0.01 mW or less. The figures of releases 1.0, 1.1 and
1.2 came out as in their own release runs.

The slack through the changed paths, timed after the run with
``scripts/metal_timing.tcl`` on the flow's extraction of this run's two
release 1.3 layouts with the kit's Liberty files, one corner a session, is
line for line that of eco-03: setup at the slow corner +0.471 ns (base) and
+0.481 ns (pile-up) at the count's D pins and the spare outputs, and hold at
the fast corner +0.194 ns and +0.294 ns at the count's D pins. Timed with
the flow platform's copies of the same Liberty files instead, the base's
worst setup through the change reads +0.661 ns; the figures here use the
kit's files, as eco-03 and the clock report do.

Own checks
----------

=================================== ======================= =======================
check                               base-metal              pileup-metal
=================================== ======================= =======================
scan shift, routed netlist          16 chains, 24,609 flops 16 chains, 24,946 flops
                                    (246 spare flops left   (246 spare flops left
                                    out)                    out)
four-state reset check              PASS                    PASS
clock report, slow and fast         passed                  passed
layout check, final layout          68.06% (at most 68.1)   72.21% (at most 72.3)
layout check, scan links            24,625 as the chain     24,962 as the chain
                                    file orders them        file orders them
spare clusters, planned mix         123 of 123, 2,460 cells 123 of 123, 2,460 cells
used spares, connections as listed  18, 54 of 54            18, 54 of 54
free spare inputs off their tie     0 of 4,387, 0, 615 with 0 of 4,388, 0, 615 with
nets, outputs connected, tie nets   no other pin            no other pin
worst reach of a kind the change    368.2 um, OR2           314.6 um, OR2
took, over the free spares          (at most 400)           (at most 400)
worst reach of the other kinds      215.3 um (at most 220)  211.1 um (at most 220)
spare clock item (open, listed)     33 clusters beyond      20 clusters beyond
                                    220 um, worst 544.4 um  220 um, worst 423.1 um
reset runs, random start            40 of 40 passed         40 of 40 passed
=================================== ======================= =======================

The layout check passed on both metal layouts and reported the clock item as
open because ``signoff/pending`` lists it as ``layout_spare_clock``::

    used spares 18, connections listed 54, 54 of them as listed, 0 not, unlisted inputs on their planned tie nets 5, other connections of used spares 0
    spare reach or2     worst input28423 at 368.2 um from spare_7_11_or2_0, at most 400, over the free spares (2 used, 212.5 um over all spares)
    spare clocks 222 of 552 ungated tree nets with room for a sink, worst cluster spare_2_5 at 544.4 um from sram_clock_buffer_3_2_net, at most 220
    open: 33 spare clusters without an ungated clock net with room within 220 um (listed in signoff/pending)
    layout check: passed

(and for ``pileup-metal`` the same with 4 unlisted inputs, OR2 at 314.6 um,
393 of 590 nets and 20 clusters, worst 423.1 um). The own checks of releases
1.0 to 1.2 passed as in their release runs: scan shift, clock report and
layout check on all six, the four-state reset check on releases 1.0 and 1.1,
the reset runs from random start states on release 1.1 (40 of 40 each), and
the spare items on release 1.2 (the clock item open, 33 and 20 clusters).
Every own-check status file of the eight layouts reads 0.

The eight final DEFs matched ``doc/jfr_slice.pins`` (577 signal pins each),
and each of the seven others matched the base's final DEF::

    PASS: 579 pins of build/flow/pileup-metal/results/ihp-sg13g2/jfr_slice/pileup-metal/6_final.def equal those of build/flow/base/results/ihp-sg13g2/jfr_slice/base/6_final.def in name, order, layer and shape; die area equal

Views
-----

``make handoff`` exited 0 at 23:09:40, 853 s after ``make signoff``, writing
the views of the eight layouts four at a time into ``build/handoff/REVISION``
with a ``SHA256SUMS`` file (672, 803, 673, 805, 679, 811, 679 and 811 MB):
the GDS, the LEF abstract, the final netlist, the pin order, the scan chain
order, Liberty and SPEF at the slow, typical and fast corners, standalone
SDC of the ``func`` and ``shift`` modes, and for releases 1.2 and 1.3 the
spare list. Its own checks passed on all eight::

    PASS: 577 signal pins and 2 supply pins equal in name, direction, use, layer and shape; size 2815.2 by 2018.52 um; obstructions on Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
    sdc check: passed, build/handoff/base-metal-work/jfr_slice_func.sdc read with no warning
    sdc check: passed, build/handoff/base-metal-work/jfr_slice_shift.sdc read with no warning

The LEF abstract of each release 1.3 layout passed the comparison with its
release 1.2 abstract of the same run, and is byte for byte equal to it, as
are the pin order and the chain file; the release 1.2 abstracts are in turn
byte for byte release 1.1's::

    PASS: build/handoff/base-metal-work/jfr_slice.lef against the released build/handoff/base-spare/jfr_slice.lef: size 2815.2 by 2018.52 um, 577 signal and 2 supply pins equal in name, order, direction, use, layer and shape; ...

(and the same for ``pileup-metal`` against ``pileup-spare``). The spare
lists were written and checked, release 1.3's with the used spares marked::

    spare list: PASS, 123 clusters of 20 cells in the planned mix, 2460 spare cells, 615 tie nets with the planned loads, 18 used spares with 54 connections as listed and 36 inputs taken off their tie nets, written to build/handoff/base-metal/jfr_slice.spares
    spare list: PASS, 123 clusters of 20 cells in the planned mix, 2460 spare cells, 615 tie nets with the planned loads, 18 used spares with 54 connections as listed and 36 inputs taken off their tie nets, written to build/handoff/pileup-metal/jfr_slice.spares

The release 1.2 lists passed as in their release run. ``make check-liberty``
then ran on the eight revisions side by side and passed at every corner of
each (24 of 24), each corner's flat reference timed in its own session::

    PASS: 1098 port slacks of the view within 0.01 ns of flat timing

``make floorplan-image`` drew ``runs/release-1.2-floorplan.png`` from this
run's base-spare layout, byte for byte the committed picture.

Time and memory
---------------

The machine's memory in use was sampled every 20 s through the run
(``free``, used memory, of 47 GB), with the sign-off folder then in use, so
each sign-off's span below is within 20 s:

========================================= ========== ========== ===========
part of the run                           from       to         peak memory
========================================= ========== ========== ===========
synthesis, layouts, counter clear,        19:33:32   19:48:34   4.2 GB
spares, metal change
sign-off ``base``                         19:48:54   20:07:55   33.6 GB
sign-off ``pileup``                       20:08:15   20:31:17   40.1 GB
sign-off ``base-eco``                     20:31:38   20:53:00   38.1 GB
sign-off ``pileup-eco``                   20:53:20   21:17:42   41.5 GB
sign-off ``base-spare``                   21:18:02   21:40:04   40.2 GB
sign-off ``pileup-spare``                 21:40:24   22:04:06   41.7 GB
sign-off ``base-metal``                   22:04:26   22:27:08   37.2 GB
sign-off ``pileup-metal``                 22:27:28   22:51:50   41.2 GB
own checks of the last layout, pins       22:51:50   22:55:27   2.2 GB
``make handoff``, four at a time          22:55:27   23:09:40   5.8 GB
``check-liberty``, eight side by side     23:09:40   23:16:51   11.5 GB
========================================= ========== ========== ===========

The sign-offs took 19.0, 23.0, 21.4, 24.4, 22.0, 23.7, 22.7 and 24.4
minutes, each with the own checks of the layout before it running beside it
(the first alone). The eight layouts were final by 19:46:36, before the
first sign-off began. The peak of the whole run was 41.7 GB, during the
pile-up spare sign-off with the base spare layout's own checks beside it;
release 1.2's run peaked at 43.2 GB.

Cited from their own records
----------------------------

- The long saturation run, outside the bench's list
  (``runs/saturation-01-long-run.rst``, recorded at ``34388f2``, with the
  bench of ``11b87fb``): it passed on both release 1.3 RTL copies (29 s and
  26 s) and on the ``base-metal`` and ``pileup-metal`` final netlists of the
  development runs at ``d54073d`` (564 s and 625 s). Those netlists have the
  MD5 of this run's (``391e3e97``, ``61097812``). It did not run again here.
- The kit's extra DRC rules (``runs/drc-02-metal-extra-rules.rst``, run at
  ``5417e13`` on layouts built at ``d54073d``, recorded at ``a9546e5``): no
  marker on either release 1.3 layout. Their GDS files were streamed from
  final DEFs byte for byte this run's. The GDS files themselves carry the
  time they were written (in the library and every structure header, here
  2026-12-25 19:46), so this run's GDS SHA256 differs from the one drc-02
  names; the extra rules did not run on this run's GDS.

Not run
-------

The kit's extra DRC rules and the density rules were not run on any layout
of this run; the extra rules ran on the release 1.3 layouts in drc-02 and on
release 1.1's in drc-01, never on release 1.2's spare layouts. The Liberty
views were compared with flat timing of each routed block, not used in a
chip-level run. The spare clock legs were not measured again
(``runs/release-1.2.rst``); the metal change adds no flip-flop and moves no
clock net. The landing check did not run beside the release run.

Landing check
-------------

After the run, ``.ci/run`` on a clean clone of ``711c653`` (the release
commit with this record and the documents), with an empty home folder,
passed in 24 min 10 s alone on the machine. Its two release 1.3 final DEFs
are byte for byte this run's (MD5 ``4105d8b9`` and ``ba3e5ac4``).
