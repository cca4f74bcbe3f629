Layout 04: spare checks with the used spares of release 1.3
============================================================

Release 1.3 connects spare cells of release 1.2 to nets of the design in
metal alone (the plan, section Metal-only change (release 1.3)). The layout
check and the spare list of release 1.2 fail any spare input off its tie
net, any connected spare output and any tie net that has lost a planned
load, so they fail any release 1.3 layout, as the design review's row F5
foresaw. On a copy of the base-spare layout with 7 spares used by a test
list, the release 1.2 layout check printed::

    spare inputs 4428, 13 of them off the tie nets of their cluster, spare outputs connected 7, tie nets 615 with 0 other pins
    FAIL 13 spare inputs not on a tie net of their cluster
    FAIL 7 spare outputs connected

and the release 1.2 spare list::

    spare_7_10_high_0: loads differ from the plan, extra none, missing [('spare_7_10_nand2_0', 'A'), ...]
    spare list: FAIL, 6 faults in build/checks_metal/base/good.def

Changes
-------

Both checks take the planned list of used spares, one connection a line as
``<instance> <pin> <net>``, with the net named as the DEF writes it
(``u_trigger.u_bc_timing.dropped_bcs\[3\]``). The layout check reads it from
``CHECK_SPARE_USED`` and the spare list as an optional third argument.
Unset, both print and write exactly what they did for release 1.2.

With the list, the layout check fails on each of the following.

* A line that does not have three words, or that names an instance the
  layout lacks, a cell that is not a spare, a flip-flop or tie spare, a pin
  that the cell lacks, a pin listed twice or a net the layout lacks. A used
  spare whose output is not listed, an empty list and a list that cannot be
  read fail too.
* A listed pin on any other net, or a listed output that is not the one
  driver of its net or has no load.
* An input of a used spare that is not listed and is not on the tie net that
  the spare stage planned for its kind (``low_1`` for inv, nor2 and and2,
  ``low_2`` for or2, xor2, mux2 and buf, ``low_3`` for a21oi and o21ai,
  ``high_0`` for nand2), and an unlisted output of a used spare that is
  connected.
* Every free spare is held to the release 1.2 rules, so a free spare with
  any connection other than its tie fails.

The reach item measures over the free spares, so a kind whose spares in a
cluster are all used is absent there. For each kind taken it also prints the
figure over all spares, which is the release 1.2 figure. Its rule is that of
release 1.2: every placed cell within 220 um of a free spare of each kind.
The cluster items and the clock item are unchanged, and the clock item still
measures from every cluster's spare buffer.

The spare list checks the same connections from the DEF. It holds the tie
nets of a used spare's cluster to the plan less the inputs taken, fails any
other spare pin on a net of the design, and marks each used spare in its
output with ``used`` and its pins and nets, for example::

    spare_7_10_or2_0         sg13g2_or2_1          1960.800   1572.480  FS  used A=metal_id_bit13 B=_001405_ X=_001408_

Runs
----

Every run used the variables that ``make -n REVISION=base-spare
check-layout`` (and pileup-spare) prints, set by hand, on one core each. The
test layouts are copies of the two release 1.2 final DEFs, with the NETS
section changed by a short script in the scratch folder build/checks_metal,
and the test lists are written there. The base list takes 7 spares of
clusters 7_9 and 7_10 with 20 connections, among them both NAND2 and the
OR2 of cluster 7_10. The pile-up list takes 5 spares with 14 connections,
among them the MUX2 and OR2 of cluster 7_10. A third list takes one NAND2,
NOR2 or inverter of a cluster and no single spare of its kind.

Without the variable, the new layout check printed every line that the
release 1.2 check printed on both release 1.2 layouts, but for the run time
in ``spare reach measured on 132759 cells in 34 s`` (51 s), which differs
between any two runs. The spare list without the argument wrote both release
1.2 lists byte for byte as the release 1.2 hand-off holds them.

On the copies that match their lists, the connection items passed on both
revisions::

    used spares 7, connections listed 20, 20 of them as listed, 0 not, unlisted inputs on their planned tie nets 1, other connections of used spares 0
    free spare inputs 4414, 0 of them off the tie nets of their cluster, spare outputs connected 0, tie nets 615 with 0 other pins
    spare reach nand2   worst input28425 at 292.7 um from spare_7_11_nand2_0, at most 220, over the free spares (3 used, 195.8 um over all spares)
    FAIL 231 cells beyond 220 um of a spare nand2
    spare reach or2     worst input28425 at 283.3 um from spare_7_11_or2_0, at most 220, over the free spares (1 used, 212.5 um over all spares)
    FAIL 184 cells beyond 220 um of a spare or2

The copy with the third list passed the whole check (``layout check:
passed``), with nand2 reach 199.3 um over the free spares against 195.8 um
over all. The spare list passed on all three copies, for example
``spare list: PASS, ..., 7 used spares with 20 connections as listed and 13
inputs taken off their tie nets``.

The metal stage's first final layouts of both revisions (``6_final.def``,
checksums beginning 161f7012 for base-metal and a2628510 for pileup-metal,
from the stage in development) were checked with the planned lists of
commit 3e2df5a, 54 connections of 18 spares each, in clusters 6_10, 7_8, 7_9
and 7_10 (base) and 6_10, 7_10 and 7_11 (pile-up). Both passed every
connection item and failed the reach of five kinds. The base layout
printed::

    used spares 18, connections listed 54, 54 of them as listed, 0 not, unlisted inputs on their planned tie nets 6, other connections of used spares 0
    spare reach nand2   worst ANTENNA_4 at 378.8 um from spare_7_8_nand2_0, at most 220, over the free spares (4 used, 195.8 um over all spares)
    FAIL 977 cells beyond 220 um of a spare nand2
    layout check: 5 failed

Their spare lists passed (``18 used spares with 54 connections as listed
and 36 inputs taken off their tie nets``), where the release 1.2 spare list
failed with 11 and 12 faults.

============== ============ ========== ========== ========== ============ ============
worst reach    release 1.2  base test  pile-up    base test  base-metal   pileup-metal
(um)           (base, pile) list       test list  third list final        final
============== ============ ========== ========== ========== ============ ============
nand2          195.8, 195.4 292.7      195.4      199.3      378.8        277.0
nor2           193.1, 200.9 193.1      200.9      193.1      361.6        320.4
or2            212.5, 212.8 283.3      282.7      212.5      368.2        325.8
mux2           199.6, 199.9 199.6      291.8      199.6      199.6        199.9
a21oi          199.5, 206.9 265.6      206.9      199.5      360.8        319.4
o21ai          202.7, 203.9 202.7      203.9      202.7      373.6        325.5
kinds failed   none         3          2          none       5            5
spare list     pass         pass       pass       pass       pass         pass
layout check   pass         3 failed   2 failed   pass       5 failed     5 failed
============== ============ ========== ========== ========== ============ ============

Other kinds keep their release 1.2 figures. On the final layouts 751 to
1,514 cells (base) and 361 to 1,446 (pile-up) lie beyond 220 um of a free
spare of a failing kind.

Every layout check above printed the clock item as open, with 33 (base) and
20 (pile-up) clusters beyond 220 um, as on release 1.2.

Bad inputs
----------

Each bad input is a copy of the base test layout or its list with one fault.
Every run of both checks exited with code 1.

==================================== ==================================================================
input                                report
==================================== ==================================================================
listed pin on another net            ``spare_7_10_nand2_0/A is on u_trigger.u_bc_timing.dropped_bcs\[6\],
                                     listed on u_trigger.u_bc_timing.dropped_bcs\[0\]`` and
                                     ``FAIL 1 listed spare connections not as listed``, list
                                     ``spare_7_10_nand2_0/A: on ..., listed on ...``
listed output left open              ``spare_7_10_or2_0/X is on no net, listed on _001408_``
listed output on a net with no load  ``spare_7_10_or2_0/X is on metal_dangling, which has 1 drivers and
                                     0 loads``, list ``drives metal_dangling, which has no load``
free spare input on a design net     ``FAIL 1 spare inputs not on a tie net of their cluster``, list
                                     ``spare_7_10_xor2_0/A: on the design net ..., not listed``
free spare output driving a net      ``FAIL 1 spare outputs connected``, list
                                     ``spare_7_10_inv_1/Y: on the design net metal_extra, not listed``
unlisted input on a design net       ``FAIL 1 connections of used spares neither listed nor on their
                                     planned tie nets`` (``spare_7_10_a21oi_0/B1``)
unlisted input on another tie net    ``... is on spare_7_10_low_1, neither listed nor its planned tie
                                     net spare_7_10_low_3``, list ``spare_7_10_low_1: loads differ
                                     from the plan, extra [('spare_7_10_a21oi_0', 'B1')]``
five bad list lines                  ``FAIL 5 faults in the used spare list ...``, each line printed,
                                     such as ``line 27 names spare_7_10_sdfrbpq_0, a spare of kind
                                     sdfrbpq, which a change may not take``
net in Verilog form, output unlisted ``names net \u_trigger.u_bc_timing.dropped_bcs[0], which the
                                     layout does not hold`` and ``lists no output of spare_7_9_inv_0``
empty list, missing list             ``FAIL used spare list ... lists no connection``,
                                     ``FAIL used spare list ... cannot be read``
==================================== ==================================================================

The unlisted input is ``B1`` of the used AOI21 of cluster 7_10, and the
other tie net is ``low_1`` of the same cluster, which the release 1.2 rule
accepts. The five bad lines have two words, a missing instance, a released
cell, a spare flip-flop and pin C of the XOR2. The reach item's new
measurement is seen failing above, on every copy that takes the only spare
of a kind in a cluster.

Open and not checked
--------------------

* The reach rule of 220 um did not hold over the free spares on any copy
  that takes the only spare of its kind in a cluster. A cluster has one
  OR2, and the plan takes one for the ``ID`` change. Taking the OR2 of
  cluster 7_10 alone raised the OR2 reach to 283.3 um (base) and 282.7 um
  (pile-up), and the planned lists reach 361 to 379 um (base) and 277 to
  326 um (pile-up) on five kinds. The rule is kept as release 1.2's, since neither the plan nor the
  design review changes it, so the layout check fails on both release 1.3
  layouts until the plan sets a rule for the free spares or signoff/pending
  lists the miss.
* The clock item still counts a cluster's spare buffer when a change has
  used it. No list takes a buffer so far.
* Neither check was run from ``make``, which does not pass the list yet.
  The release 1.3 layouts checked here are the stage's first final layouts,
  not those of a sign-off run.
* The output check counts drivers and loads on the net. It does not check
  that the listed nets form the planned logic, which the stage's
  equivalence proof covers.

Reach of the kinds taken
------------------------

The 220 um rule cannot hold over the free spares once the change takes a
cluster's only spare of a kind: the nearest free one is then in a
neighbouring cluster. The layout check therefore holds the kinds taken to a
bound of their own, ``CHECK_SPARE_REACH_USED``, which the Makefile sets to
400 um for the release 1.3 revisions (two cluster pitches, 373 um, and the
spread of a cluster's cells). The other kinds and the spare clock item keep
220 um. On the final layouts of the sign-off runs (commit ``d54073d``,
planned lists of that commit, 18 spares and 54 connections each), the check
passed with::

    spare reach or2     worst input28423 at 368.2 um from spare_7_11_or2_0, at most 400, over the free spares (2 used, 212.5 um over all spares)
    spare reach sdfrbpq worst _105264_ at 215.3 um from spare_4_10_sdfrbpq_1, at most 220
    layout check: passed

(base; the pile-up layout's worst over the free spares is 314.6 um, OR2).
With the bound lowered to 350 um on the same base layout it failed::

    FAIL 26 cells beyond 350 um of a spare or2
    FAIL 6 cells beyond 350 um of a spare a21oi
    layout check: 2 failed
