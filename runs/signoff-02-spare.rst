signoff-02: make signoff with the spare layouts
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``d6a1452`` with an empty build folder, as a release run would, but the
landing check ran beside it twice, and it is not the release run of release
1.2. It laid out release 1.0, made the counter clear and the spare cells on
both layouts in 22 minutes, and signed off the six layouts one after the
other at 12 threads. The sign-offs of ``base`` and ``pileup`` were killed by
the kernel for memory in their late checks, after ``power``, each while a
landing check ran beside it, so the target exited 1 after 10,984 s. The four
layouts of releases 1.1 and 1.2 were then signed off alone::

    SIGNOFF PASS jfr_slice-base-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-pileup-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-base-spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-pileup-spare: 30 passed; not applicable: rebuilt, levels, faults, record

Both spare layouts are byte for byte those of the development build
(``runs/eco-02-spare-cells.rst``), and so is ``base-eco``.

=============================================== ============== ==============
figure                                          base-spare     pileup-spare
=============================================== ============== ==============
setup slack, ``func``, slow / fast (ns)         +0.326 /       +0.115 /
                                                +2.222         +2.216
setup slack, ``shift``, slow / fast (ns)        +2.188 /       +2.046 /
                                                +4.718         +4.660
hold slack, both modes, slow / fast (ns)        +0.183 /       +0.244 /
                                                +0.049         +0.050
``core_clk`` latency, skew, slow (ns)           2.272, 0.260   2.290, 0.235
port register skew, slow (ns)                   0.103          0.113
worst clock slew (ps)                           53.7           80.2
cells added, moved, removed, resized            2460, 0, 0, 0  2460, 0, 0, 0
nets rerouted (goal 1,600)                      1,297          1,569
cells placed                                    132,759        152,065
utilisation, final                              68.06%         72.21%
wire length (m)                                 10.91          12.10
power, workload, typical (mW)                   111.37         116.66
static IR drop, worse rail                      0.16%          0.16%
router violations, DRC, LVS                     none           none
jet latency, cycles a fragment                  11, 59         11, 59
=============================================== ============== ==============

The slacks, power and IR drop equal those of release 1.1 within 1 ps and
0.1 mW. The ``rtl`` check rested 33 (base) and 908 (pile-up) of about 78,000
compare points on random simulation, as in release 1.1. The ``frozen`` check
held pins, pin order, outline, placement and the clock tree to release 1.1,
with the 246 spare flip-flops excepted.

The own checks passed on all six layouts (scan shift, clock report and layout
check on each, the four-state reset check on releases 1.0 and 1.1, the reset
runs on release 1.1), with the spare clock item open as listed in
``signoff/pending``. The pin comparison of the six final DEFs passed (577
signal pins on the committed pin order, 579 pins equal to the base's).

Views
-----

``make handoff`` then exited 0 after 746 s, writing and checking the views of
all six layouts. For both spare layouts the LEF abstract is byte for byte
release 1.1's and passed the comparison with it, and the spare list was
written and checked::

    spare list: PASS, 123 clusters of 20 cells in the planned mix, 2460 spare cells, 615 tie nets with the planned loads

``make check-liberty`` passed on all six revisions at every corner (``PASS:
1098 port slacks of the view within 0.01 ns of flat timing``), and ``make
floorplan-image`` drew ``runs/release-1.2-floorplan.png`` from this run's
base-spare layout, replacing a picture of the first spare layout. The whole
run ended after 12,563 s.

Time and memory
---------------

The sign-offs took 32.8 (``base-eco``, beside the end of a landing check),
28.4, 23.2 and 24.9 minutes. With one sign-off and the own checks of the
layout before it, the machine's memory in use, sampled every 20 s, peaked at
41.7 GB of 47 GB. Two sign-offs side by side would not fit, and neither does
a landing check beside one. Six in series took about 2 h 40 min here, so a
release run alone should end within about 3 h 20 min with the views.

Not run
-------

This is not the release run of release 1.2, which must start from a clean
checkout with nothing beside it. The sign-offs of ``base`` and ``pileup`` did
not finish here, and the Liberty views of those two were written from the
parasitics that their killed runs had extracted. Their layouts are release 1.0's, byte for byte, signed off
in the release runs of releases 1.0 and 1.1.
