Pile-up revision in the base outline (route-06)
===============================================

The pile-up revision was built with ``make REVISION=pileup final``. The
revision's patch is applied to a copy of the RTL and testbench in
build/pileup, the copy is synthesized into build/synth_pileup/jfr_slice.v,
and the layout runs with flow/config.mk unchanged (outline, SRAM rows, pins
and grid) into build/flow/pileup. On four threads pinned to four cores the
whole make took 357 s, synthesis included.

Synthesis gives 108,379 cells and 24,943 registers, against 96,624 and 24,606
for the base. The outline was sized on the synthesis area with scan flops,
3.514 mm2 or 63.0% of the core for this netlist. The flow counts 66% after the
scan swap (3.699 mm2), because its floorplan also adds about 25,000 tie cells
and input buffers. The base reads 64% on that count.

.. image:: route-06-pileup.png

Pins
----

The pins are placed from the port list and the floorplan script, and the
revision has the same ports, so they come out equal. The pin order files of
both revisions are byte for byte the same, and the final DEFs were compared
with ``scripts/compare_pins.py``::

    $ python3 scripts/compare_pins.py build/flow/base/.../6_final.def \
        build/flow/pileup/.../6_final.def \
        build/flow/base/jfr_slice.pins build/flow/pileup/jfr_slice.pins
    PASS: 579 pins with equal names, order, layers and shapes; die area equal

Sign-off of the revision holds the same three things to the base's routed
layout through the [frozen] table of signoff/jfr_slice.pileup.toml, and
``--only frozen`` passed all three items (pins, pin order, outline) in 157 s.

The script failed, as it must, on doctored copies of the pile-up DEF and pin
order file: l1_accept moved from Metal2 to Metal4, jet_data[7] moved by one
track (0.42 um), jet_data[7] and jet_data[8] swapped in order, and a layer
changed in the order file. Each gave ``FAIL: 1 differences`` and exit 1.

Results
-------

========================= ============ ============
figure                    base         pile-up
========================= ============ ============
cells, synthesis          96,624       108,379
utilisation, start        64%          66%
utilisation, routed       67%          70%
setup, slow (ns)          +0.284       +0.024
hold, slow (ns)           +0.114       +0.174
setup, fast (ns)          +2.099       +2.189
hold, fast (ns)           +0.042       +0.060
negative slack, total     0            0
hold buffers              3,291        2,910
overflow, first routes    41,008       47,512
overflow, end of GRT      928          808
router violations         0            0
========================= ============ ============

The base column is the base layout as it stands in build/flow/base (the
outline of route-05). Slacks are the flow's, on one extraction for both
corners. Detailed routing ended with no violation (7,801, 824, 268, 71, 14,
then 0). The pass after antenna repair opened with 2 violations on Via2 and
cleared them.

The flow's worst setup path runs from the frame buffer (u_trigger.u_tower_input)
to the window-sum register bias_less_offset_q[11], where the pile-up offset is
folded into the adder tree, and meets timing by 24 ps at the slow corner.

Sign-off slack
--------------

Sign-off's slack check, which extracts each corner itself, fails the layout
at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.036935 ns (at least 0),
      u_registers.u_config_shadow.cfg_seed_threshold[2]$_DFF_PP0_/Q to
      u_trigger.u_local_max.candidates[143]$_DFF_P_/D; 7 of 50815 endpoints miss,
      by 0.2013 ns in all
    figures: period_ns=6.237 setup_slack_ns=-0.036935 hold_slack_ns=0.051007

Three of the seven ends are local-maximum candidates fed from the seed
threshold (-0.037 ns), through a chain of twelve a221oi_1 gates and a final
or3_2 that drives 214 fF at 0.58 ns of slew. The other four are the window-sum
offset registers bias_less_offset_q[8], [11], [12] and [13] behind
word_q[221] of the frame buffer (-0.030 to -0.007 ns). Hold and every other
item of the check passed. Repair in the flow works to the flow's own estimate,
which put these paths 0.05 to 0.06 ns better than sign-off does. A setup margin in the
repair of the layout, or a larger driver at the candidate registers, should
close them. That would be a change to the shared flow settings, so it was not
tried here.

Not checked here: sign-off beyond the slack and frozen checks, equivalence of
the pile-up netlist with its RTL, and the testbench on the patched copy.
