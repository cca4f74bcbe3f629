Layout 03: scan shift and layout checks on the spare cells
==========================================================

Release 1.2 adds 123 clusters of 20 spare cells to both release 1.1 layouts
(the plan, section Spare cells). Before this change the scan shift check and
the layout check failed both release 1.2 layouts on the spares alone, as the
design review's row E1 foresaw. The scan shift check counted the 246 spare
flip-flops against the chain file, and the layout check failed each of them
as in no chain, counted the 1,845 other spares as cells of unknown origin and
the 615 spare ties with the flow's ties. The pile-up layout then held its
flow's cells at 5.05% against the 5.0% bound::

    scan_shift: FAIL: .../pileup-spare/jfr_slice.chains lists 24946 flops, .../pileup-spare/6_final.v has 25192 scan flops
    FAIL 1845 cells of unknown origin
    added by the flow 5.05% (ties 45048 um2, port buffers 4093 um2, repair buffers 232532 um2), at most 5.0
    FAIL flow's cells at 5.05%, over 5.0%
    layout check: 249 failed

Changes
-------

Both checks leave out exactly the ``spare_*`` scan flip-flops whose clock
pin is on a tie net, which is a net driven by ``sg13g2_tielo`` or
``sg13g2_tiehi``. A spare flip-flop clocked from any other net is still
counted, so it fails the comparison with the chain file. The scan shift check
finds the tie nets and clock pins in the final netlist and prints how many
spare flip-flops it left out.

In a final layout the layout check counts the ``spare_*`` cells as a group of
their own, ahead of its rule for tie cells, and adds their area to the whole
utilization. Each release 1.2 revision is held to its own final bound
through ``CHECK_MAX_UTILISATION``. Where spares are present, or where
``CHECK_SPARE_CLUSTERS`` asks for them, the check runs four more items.

* Clusters. The clusters are counted against ``CHECK_SPARE_CLUSTERS``, and
  every cluster must hold the planned kinds, masters and indices, placed.
* Ties. Every spare input must be on a tie net driven by a tie cell of its
  own cluster. No spare output but a tie cell's may be on a net, and a spare
  tie net may reach no pin but those of spares and antenna diodes.
* Reach. Every placed cell but the fillers, spares included, must have a
  spare of each of the 11 kinds within ``CHECK_SPARE_REACH``, measured as
  x plus y between cell centres. The worst cell of each kind is printed. The
  cells are binned at 40 um, and each bin is measured only against the
  spares that can be nearest to it.
* Clocks. The ``core_clk`` and ``axi_clk`` trees are traced from their ports
  through buffers and delay cells, and never through a clock gate. A net of
  these trees with fewer than 8 sinks, the fanout limit, has room for the
  cluster's spare buffer as a new leaf. Every cluster's ``buf`` spare must
  have a pin (driver or sink) of such a net within ``CHECK_SPARE_REACH``.
  Every cluster out of reach is listed.

================================ ============== ==============================================
variable                         release 1.2    other revisions
================================ ============== ==============================================
``CHECK_MAX_UTILISATION``        68.1 (base),   as before (67.7 and 71.8 for release 1.1)
                                 72.3 (pile-up)
``CHECK_PLANNED_UTILISATION``    60.6 (base),   as before
                                 63.0 (pile-up)
``CHECK_SPARE_CLUSTERS``         123            unset or empty
``CHECK_SPARE_REACH``            220 (um)       unset or empty
================================ ============== ==============================================

A layout with spares and without both spare variables fails. The scan shift
check takes no new variable. Release 1.0 and 1.1 print exactly what they
printed before.

Results
-------

Runs with this change, on one core each, with the variables of the
check-layout and scan-shift targets set by hand as above. The release 1.2
layouts are the final DEF and netlist of the spare stage's first run
(``6_final.def`` checksums beginning bdd7485e for base-spare and f5170f32
for pileup-spare). The base-spare check printed::

    counter clear cells 0.028% (156 cells, 1577 um2)
    spare cells 0.652% (2460 cells, 36377 um2)
    final layout 68.06%, at most 68.1
    scan flops 24609 in 16 chains, 246 spare flops with their clock pins on tie nets left out
    spare clusters 123 of 123, 2460 cells, 0 not of the planned mix
    spare inputs 4428, 0 of them off the tie nets of their cluster, spare outputs connected 0, tie nets 615 with 0 other pins
    spare reach and2    worst rebuffer29592 at 206.3 um from spare_7_5_and2_0, at most 220
    spare reach measured on 132759 cells in 29 s
    spare clocks 222 of 552 ungated tree nets with room for a sink, worst cluster spare_2_5 at 538.9 um from sram_clock_buffer_3_2_net, at most 220
    FAIL 32 spare clusters without an ungated clock net with room within 220 um

and the scan shift check::

    scan_shift: 246 of 246 spare flops left out, their clock pins on tie nets
    scan_shift: PASS (24609 flops in 16 chains, 103 clock gates on their test enable, 8 s)

=================================== ========== ========== =============== ===============
figure                              base-eco   pileup-eco base-spare      pileup-spare
=================================== ========== ========== =============== ===============
flow's ties, ports, repair          3.95%      4.97%      3.95%           4.97%
spare cells                                               0.652%, 2,460   0.652%, 2,460
whole layout                        67.41%     71.56%     68.06%          72.21%
bound                               67.7%      71.8%      68.1%           72.3%
scan flops counted                  24,609     24,946     24,609          24,946
spare flip-flops left out                                 246             246
scan shift                          pass       pass       pass            pass
spare inputs off their ties                               0 of 4,428      0 of 4,428
spare outputs connected                                   0               0
worst reach (kind)                                        206.3 um (and2) 212.3 um (or2)
clusters without a clock net                              32 of 123       21 of 123
worst cluster to a clock net                              538.9 um        422.2 um
layout check                        pass       pass       1 failed        1 failed
=================================== ========== ========== =============== ===============

Every other line of the release 1.2 reports, outline, keep-outs, layers and
scan links, is as in release 1.1, with 132,055 and 151,306 routed signal
nets. A release 1.2 layout check took 90 to 108 s and 1.05 GB. The release
1.1 final layouts and release 1.0's placed layouts were checked again with
this change, and every line that OpenROAD printed is the same as before. The
scan shift on release 1.1 printed the same lines but for its run time.

Clock item not met
------------------

The clock item fails on both layouts. In base-spare 32 clusters, and in
pileup-spare 21, have no pin of an ungated tree net with room within 220 um
of their spare buffer. They are 10 and 9 of the 18 channel clusters, where
the nearest such net is 224 to 304 um away and most often an SRAM clock
buffer's, and clusters of the middle band, most of them in rows 1 to 3. The
ungated nets with room are 222 of 552 tree nets in base-spare and 393 of 590
in pileup-spare, and the trees behind the clock gates are not counted. The plan's statement in its section Using a spare, that such a net lies
within the planned reach of every cluster, does not hold on either layout,
and the design review's row E2 is not covered. The item is kept as it stands
and is listed here as a miss until the layouts or the plan change.

These figures are of the first spare layouts. On the layouts of commit
``dc594fd`` the item found 33 (base) and 20 (pile-up) clusters out of reach
(runs/eco-02-spare-cells.rst). The miss is listed in ``signoff/pending``
under ``layout_spare_clock``, and the check then prints it as ``open:`` and
passes. Without the row it failed, as above, on the same pile-up layout::

    FAIL 20 spare clusters without an ungated clock net with room within 220 um
    open: 20 spare clusters without an ungated clock net with room within 220 um (listed in signoff/pending)

Bad inputs
----------

Each bad input is a copy of a release 1.2 database, changed by a short
OpenROAD script in a scratch folder outside the repository and written as
DEF (and, for the flip-flop, as a netlist). Every run exited with code 1.

=============================================== =================================================================
input                                           report
=============================================== =================================================================
base-spare, ``spare_6_7_sdfrbpq_0/CLK`` moved   ``scan_shift: 245 of 246 spare flops left out, ...`` and
from its tie net to ``clknet_leaf_25_core_clk`` ``scan_shift: FAIL: ... lists 24609 flops, ... has 24610 scan
                                                flops``; ``FAIL spare_6_7_sdfrbpq_0 is in no chain``,
                                                ``FAIL 24610 scan flops, 24609 in the chains``,
                                                ``FAIL 1 spare inputs not on a tie net of their cluster``
pileup-spare, the same flop moved to            the same, with 24947 against 24946
``clknet_leaf_113_core_clk``
base-spare, ``spare_6_7_nand2_0/A`` moved to    ``FAIL 1 spare inputs not on a tie net of their cluster``
the output net of a released NAND2
base-spare, ``spare_6_7_inv_0/Y`` connected to  ``FAIL 1 spare outputs connected`` and
``u_trigger.u_sort.g_stage[6].value_q[25]``     ``FAIL 1 scan links differ from the chain file``
base-spare, a released inverter's input moved   ``FAIL 1 pins of other cells on spare tie nets``
to the tie net ``spare_6_7_low_3``
base-spare, the ``xor2`` of the eight clusters  ``spare reach xor2 worst load_slew80882 at 776.9 um from
of the north-east corner (rows 6 to 8) moved    spare_5_14_xor2_0`` and ``FAIL 5147 cells beyond 220 um of a
onto cluster 4_7                                spare xor2``
base-spare, every ungated tree net with room    ``spare_0_1_buf_0 is 401.4 um from the nearest clock net with
and a pin within 220 um of ``spare_0_1_buf_0``  room, sram_clock_buffer_8_2_net`` and ``FAIL 34 spare clusters
(5 nets) filled to 8 sinks with 35 buffers      without an ungated clock net with room within 220 um``
base-eco (no spares) with the release 1.2       ``FAIL 0 spare clusters, not 123``, ``FAIL no placed spare of
variables                                       kind inv`` and the other ten kinds, ``FAIL no spare buffer to
                                                clock``, ``layout check: 13 failed``
base-spare without the spare variables          ``FAIL CHECK_SPARE_CLUSTERS is not a number, so the spare cells
                                                are unchecked`` (and the same for ``CHECK_SPARE_REACH``)
=============================================== =================================================================

On the last clock input the cluster 0_1, which passed before, failed, and the
count of clusters out of reach went from 32 to 34. The moved flip-flop became
a sink of a leaf net that still had room, and its pin lay within reach of
cluster 5_7, so on that copy the clock item counted 31 clusters.

Not checked
-----------

* Neither check was run from ``make``, whose check-layout target did not
  pass the spare variables or the release 1.2 bounds when these runs were
  made.
* The final bound of 68.1% and 72.3% was not failed on purpose. It uses the
  mechanism that the release 1.1 record saw fail.
* The clock item measures to the pins of a net, not to its wires, and it
  does not judge the latency of a new leaf on the net it finds, such as an
  SRAM clock buffer's net or a net near the root.
* The fanout of the tie nets and the tie level of each pin (reset high,
  scan enable and clock low) are not checked.
* A spare cell is still known by its name. A spare named otherwise is a cell
  of unknown origin.
