Release 1.0
===========

Release 1.0 of ``jfr_slice`` is commit ``ad871b6``, RTL frozen at
``23c008e``. The release run cloned that commit into an empty folder, linked
an empty build folder, and ran::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

``make signoff`` laid out both revisions side by side from synthesis (four
threads each), ran the whole sign-off of the base and then of the pile-up
revision, the own checks on each layout and the pin comparison of both, and
exited 0 after 4,966 s (83 min). ``--record`` wrote both revisions' figures
to ``runs/signoff.csv``, which was committed after the run, so ``record`` was
N/A in this run and compares from here on.

The layouts are those of route-09, byte for byte the same final netlists
(``runs/route-09-closure.rst``).

Sign-off
--------

::

    SIGNOFF PASS jfr_slice-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-pileup: 30 passed; not applicable: rebuilt, levels, faults, record

The pile-up revision's ``frozen`` check held its pins, pin order and outline
to the base's routed layout of the same run. Notes that sign-off printed and
that bear on the result: the kit's extra DRC rules were not run
(``decks.extra_rules`` is false) and density was not checked; the SRAMs are
black boxes to DRC; the RC rules are nominal only, scaled by 1.12 and 0.88
for the slow and fast corners; 36 of 77,351 compare points of the ``rtl``
check (the CRC register) rest on 20,000 random cycles rather than a proof.

=============================================== ============ ============
figure                                          base         pile-up
=============================================== ============ ============
setup slack, ``func``, slow (ns)                +0.326       +0.115
setup slack, ``shift``, slow (ns)               +2.877       +2.217
hold slack, slow / fast (ns)                    +0.183 /     +0.243 /
                                                +0.049       +0.050
``core_clk`` latency, skew, slow (ns)           2.270, 0.260 2.289, 0.235
port register skew, slow (ns)                   0.111        0.113
clock slew, typical (ps)                        53.6         51.4
cells synthesized                               96,612       108,367
registers                                       24,606       24,943
cells placed                                    130,124      149,431
utilisation, final                              67.4%        71.5%
wire length (m)                                 10.86        12.04
power, workload (mW)                            111.4        116.8
  of it in the SRAMs (mW)                       30.7         30.7
static IR drop, worse rail                      0.16%        0.16%
router violations, DRC, LVS                     none         none
jet latency (cycles)                            11           11
cycles a fragment                               59           59
line / branch coverage                          99.8% /      99.8% /
                                                99.3%        99.3%
mutants caught, all / control                   93% / 90%    93% / 90%
=============================================== ============ ============

Own checks
----------

=================================== ======================== ========================
check                               base                     pile-up
=================================== ======================== ========================
scan shift, routed netlist          16 chains, 24,606 flops  16 chains, 24,943 flops
four-state reset check              PASS                     PASS
clock report, slow and fast         passed                   passed
layout check, netlist and SRAMs     59.8% (60.6 within 1.2)  62.3% (63.0 within 1.2)
layout check, cells the flow added  3.5% (at most 5.0)       4.1% (at most 5.0)
=================================== ======================== ========================

Both final DEFs matched ``doc/jfr_slice.pins`` (577 signal pins each), and
each other (579 pins with equal names, order, layers and shapes; die area
equal).

Landing check
-------------

``make ci`` on a clean clone of ``ad871b6``, with an empty home folder, passed
in 19 min 18 s. It ran beside the release run's layouts and first sign-off.

Views
-----

``make handoff`` exited 0 after 1,043 s more (the whole release run took
6,009 s). It wrote, for each revision into ``build/handoff/base`` and
``build/handoff/pileup`` with a ``SHA256SUMS`` file (670 MB and 802 MB in all): the GDS, the LEF
abstract, the final netlist, the pin
order, Liberty at the slow, typical and fast corners, SPEF at the three
corners from sign-off's extraction of this run, and standalone SDC of the
``func`` and ``shift`` modes. Its own checks passed on both revisions::

    PASS: 577 signal pins and 2 supply pins equal in name, direction, use, layer and shape;
          size 2815.2 by 2018.52 um; obstructions on Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
    PASS: 577 signal pins of .../6_final.def on the sides, layers and points of doc/jfr_slice.pins, in its order
    sdc check: passed, .../jfr_slice_func.sdc read with no warning
    sdc check: passed, .../jfr_slice_shift.sdc read with no warning

The scan chain order was not yet among the views at ``ad871b6``. It is in
``build/flow/<revision>/jfr_slice.chains``, and the hand-off copies it from
the next commit on.

After the run, ``make check-liberty`` compared each revision's Liberty views
with flat timing of the routed block at its own corner (no driver, no
derates, as the views are written). Both revisions passed at all three
corners, each with 1,098 port slacks within 0.01 ns::

    PASS: 1098 port slacks of the view within 0.01 ns of flat timing

The pile-up revision's fast corner, which missed the tolerance on three
``jet_data`` outputs in the views of route-06 (``runs/handoff-02-liberty.rst``),
came out with outputs from -0.0100 ns (hold, ``jet_first``) to +0.0094 ns
(setup) of flat timing. The views leave OCV to the chip.

Not run
-------

The kit's extra DRC rules and its density rules; a chip-level run with the
views; the ``shift`` mode has no Liberty view. Global routing ended with
overflow on 14 (base) and 136 (pile-up) gcell edges, which detailed routing
wired without a violation (``runs/route-08-overflow.rst``).
