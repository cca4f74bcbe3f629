Release 1.1
===========

Release 1.1 of ``jfr_slice`` is commit ``1424683``. It adds the counter
clear to both revisions of release 1.0 as an ECO on their routed layouts
(run record eco-01). The release run cloned that commit into an empty folder,
linked an empty build folder, and ran::

    make signoff SIGNOFF_FLAGS=--record
    make handoff
    make check-liberty REVISION=base      # and pileup, base-eco, pileup-eco

``make signoff`` laid out both revisions of release 1.0 from synthesis, four
threads each, beside the synthesis of the patched RTL of both release 1.1
revisions (12 minutes). It then made the counter clear on each routed layout
(5 minutes), ran the whole sign-off of the four layouts one after the other
at 12 threads, with the own checks of each beside the next sign-off, and the
pin comparison of the four final DEFs. It exited 0 after 8,342 s (2 h 19
min). The landing check of the same commit ran beside the first 25 minutes.
``--record`` wrote the figures of ``jfr_slice-base-eco`` and
``jfr_slice-pileup-eco`` to ``runs/signoff.csv``, which was committed after
the run. The rows of release 1.0 were rewritten with the same values.

Both ECO layouts are byte for byte the DEFs on which DRC, LVS and the
gate-level runs had passed in separate runs before the release commit.

Sign-off
--------

::

    SIGNOFF PASS jfr_slice-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-pileup: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-base-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-pileup-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-offs took 27.3, 28.4, 27.1 and 33.6 minutes. Each ECO revision's
``frozen`` check held its pins, pin order, outline and placement to its
release 1.0 layout of the same run, and its goals held the cells added to 220
and the nets rerouted to 420, with no cell moved, removed or resized.

Notes that sign-off printed and that bear on the result: the kit's extra DRC
rules were not run (``decks.extra_rules`` is false) and density was not
checked; the SRAMs are black boxes to DRC and LVS; the RC rules are nominal
only, scaled for the slow and fast corners. The ``rtl`` check proved all but
34, 941, 33 and 1,741 of about 78,000 compare points and covered the rest
(the CRC register, and in the pile-up ECO also the accept queue's record
flags) with 20,000 random cycles. Release 1.0's figures came out as in its
own release run.

=============================================== ============ ============
figure                                          base-eco     pileup-eco
=============================================== ============ ============
setup slack, ``func``, slow / fast (ns)         +0.326 /     +0.115 /
                                                +2.222       +2.216
setup slack, ``shift``, slow / fast (ns)        +2.188 /     +2.047 /
                                                +4.718       +4.660
hold slack, both modes, slow / fast (ns)        +0.183 /     +0.244 /
                                                +0.049       +0.050
``core_clk`` latency, skew, slow (ns)           2.272, 0.260 2.289, 0.235
port register skew, slow (ns)                   0.103        0.113
worst clock slew, typical (ps)                  53.6         80.2
cells added, moved, removed, resized            175, 0, 0, 0 174, 0, 0, 0
nets rerouted                                   415          418
registers                                       24,609       24,946
cells placed                                    130,299      149,605
utilisation, final                              67.4%        71.6%
wire length (m)                                 10.88        12.06
power, workload (mW)                            111.4        116.6
  of it in the SRAMs (mW)                       30.9         30.9
static IR drop, worse rail                      0.16%        0.16%
router violations, DRC, LVS                     none         none
jet latency (cycles)                            11           11
cycles a fragment                               59           59
line / branch coverage                          99.8% /      99.8% /
                                                99.8%        99.8%
mutants caught, all / control                   93% / 95%    97% / 95%
=============================================== ============ ============

The ``shift`` setup slack fell from +2.877 and +2.217 ns in release 1.0 to
+2.188 and +2.047 ns. The worst path now starts at ``core_reset_n``, which
reaches the counters' synchronous resets directly in ``shift`` mode, and runs
through the clear's new gate on a ``DROPPED_ACCEPTS`` bit (``eco_clear_dropped_accepts_22``). The pile-up ECO's worst clock slew is the clock pin of
``counter_clear_delayed``, which the ECO placed 688 um from the leaf buffer
that it joined (150 ps allowed). The SRAM power is 0.1 mW above release 1.0's. The SRAMs
and their connections are unchanged, so the difference is in the activity of
the release 1.1 bench's workload run, which was not traced further.

Own checks
----------

=================================== ======================= =======================
check                               base-eco                pileup-eco
=================================== ======================= =======================
scan shift, routed netlist          16 chains, 24,609 flops 16 chains, 24,946 flops
four-state reset check              PASS                    PASS
clock report, slow and fast         passed                  passed
layout check, final layout          67.41% (at most 67.7)   71.56% (at most 71.8)
layout check, scan links            24,625 as the chain     24,962 as the chain
                                    file orders them        file orders them
reset runs, random start            40 of 40 passed         40 of 40 passed
=================================== ======================= =======================

The layout check also found the netlist cells and SRAMs of the ECO layouts at
60.36% and 63.06% of the core (planned 60.6% and 63.0% within 1.2), the cells
that the flow added before the ECO at 3.95% and 4.97% (at most 5.0), the
counter clear's named cells at 0.028% and 0.027%, and no signal wire above
Metal5. The own checks of release 1.0 passed as in its release run, with the
layout check on the placed layouts (59.77% and 62.30%).

The four final DEFs matched ``doc/jfr_slice.pins`` (577 signal pins each),
and each matched the base's final DEF::

    PASS: 579 pins with equal names, order, layers and shapes; die area equal

Landing check
-------------

``make ci`` on a clean clone of ``1424683``, with an empty home folder,
passed in 28 min 5 s beside the release run's layouts. After the run, the
landing check of ``384510c`` (this record's first commit, which adds only
documents, figures and the picture's script) passed in 25 min 45 s alone on
the machine.

Views
-----

``make handoff`` exited 0 after 595 s more, writing the views of the four
layouts side by side into ``build/handoff/REVISION`` with a ``SHA256SUMS``
file (672, 803, 673 and 805 MB): the GDS, the LEF abstract, the final
netlist, the pin order, the scan chain order, Liberty and SPEF at the slow,
typical and fast corners, and standalone SDC of the ``func`` and ``shift``
modes. Its own checks passed on all four::

    PASS: 577 signal pins and 2 supply pins equal in name, direction, use, layer and shape;
          size 2815.2 by 2018.52 um; obstructions on Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
    sdc check: passed, .../jfr_slice_func.sdc read with no warning
    sdc check: passed, .../jfr_slice_shift.sdc read with no warning

The LEF abstract and the pin order of each ECO revision are byte for byte
those of its release 1.0 revision. The chain files differ by the three new
scan flip-flops and the positions after them.

``make check-liberty`` then ran on the four revisions side by side and
passed at every corner of each, the whole release run ending after 9,533 s
(2 h 39 min)::

    PASS: 1098 port slacks of the view within 0.01 ns of flat timing

Not run
-------

The kit's extra DRC rules and the density rules were not run. The Liberty
views were compared with flat timing of each routed block, not used in a
chip-level run. The reset runs from a random start state run on the RTL; the
netlists ran from random starts only in sign-off's gate-level runs.

The layout picture ``runs/release-1.1-base-eco.png`` (and
``release-1.1-pileup-eco.png``) shows the counter clear's named cells in
green. It was drawn from the final DEF of this run by ``flow/eco_image.tcl``
with ``IMAGE_CELLS="eco_clear_*"`` (openroad in its offscreen view, as for
``flow/layout_image.tcl``).
