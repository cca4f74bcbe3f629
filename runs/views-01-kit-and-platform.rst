Release 1.3 timed on the kit's and on the platform's Liberty files (views-01)
=============================================================================

The kit's standard-cell Liberty files exist twice on the machine: revision
0.1.4 in the kit (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``) and
revision 0.1.3 as the flow platform's copies
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``). The flow's synthesis, clock tree
and repair read the platform's copies. Both release 1.3 layouts were timed
on each set with sign-off's own database, extraction and constraints, to see
how far their timing closure rests on the platform's copies.

What sign-off read
------------------

The run folders of the sign-off of ``base-metal`` and ``pileup-metal`` in
``build/signoff`` (both SIGNOFF PASS, 31 checks passed; their figures in
``report.json`` equal release 1.3's) show the files that sign-off read. The
timing session of every mode and corner (``timing/MODE/CORNER/sta.tcl``)
reads::

    set ::so::libs [list "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "/var/cache/jfr/r13build/signoff/base-metal/liberty/opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"]

Sign-off therefore times the standard cells on the platform's copies, the
same files that the flow's repair used. The earlier statement that sign-off
and the figures of release 1.3 rest on the kit's Liberty files (the release
1.3 record, section Sign-off, and the README's open items) is wrong for the
standard cells. For the SRAM, sign-off reads a copy that it made in its run
folder from the platform's path. That copy is byte for byte the kit's SRAM
Liberty at all three corners of both layouts (``cmp``), and the platform's
own SRAM file differs from it in one ``max_capacitance`` line. The database
comes from ``layout/export.tcl``, which reads the platform's technology,
standard-cell and SRAM LEFs. The extraction (``parasitics/CORNER.tcl``)
reads the kit's RC rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``).

Runs
----

``scripts/view_sets.tcl`` reads a Liberty list, sign-off's database
(``layout/final.odb``) and SPEF of the corner, and the mode's constraints,
and times as sign-off's session does: propagated clocks, on-chip variation,
recovery, removal and clock-gating checks, and the SPEF read again after the
constraints. It writes the worst slack and TNS, the setup and hold slack of
every endpoint, and the 100 worst setup and hold endpoints with the delay of
every cell arc on their paths. Clock arcs are taken from each clock pin's
worst arrival on the rising edge, since the trees hold only buffers and clock
gates. The two lists were:

- platform: the list parsed from the ``set ::so::libs`` line of sign-off's
  ``sta.tcl`` of the same layout, mode and corner;
- kit: ``sg13g2_stdcell_CORNER.lib`` and
  ``RM_IHPSG13_1P_256x64_c2_bm_bist_CORNER.lib`` from ``libs.ref``
  (``fast_1p32V_m55C`` for the SRAM at the fast corner).

The SRAM model is thus the same file in both sets, and only the standard cells
differ. Both layouts ran at the slow and fast corners in ``func`` and
``shift`` on both sets, 16 sessions, one thread each and four at a time
(``taskset -c 0-3``), beside the sign-off of ``pileup-metal``. Each session
took 95 to 143 s. The script is that of commit ``529188f``, and the layouts
are the final DEFs of release 1.3 (MD5 ``4105d8b9`` base-metal, ``ba3e5ac4``
pileup-metal). ``scripts/compare_view_sets.py`` then compared the two sets::

    python3 scripts/compare_view_sets.py RESULTS build/signoff base-metal pileup-metal

It fails unless the platform set gives sign-off's worst setup and hold slack
(``setup_slack_MODE_CORNER_ns``, ``hold_slack_MODE_CORNER_ns``) within 1 ps.
It passed at all eight corners and modes::

    setup sign-off +0.3261, platform +0.3261, reproduced within 1 ps
    hold sign-off +0.0501, platform +0.0501, reproduced within 1 ps
    PASS: 8 corners and modes compared, platform set equal to sign-off within 1 ps; 46 endpoint checks fail on the kit

Worst slack on both sets
------------------------

TNS is 0 on the platform set everywhere, and on the kit set everywhere except
where the table gives it.

============ ===== ====== ===== ============= ============= ==========
layout       mode  corner check platform (ns) kit (ns)      change
============ ===== ====== ===== ============= ============= ==========
base-metal   func  slow   setup +0.326        +0.184        -0.142
base-metal   func  slow   hold  +0.183        +0.148        -0.036
base-metal   func  fast   setup +2.222        +2.148        -0.074
base-metal   func  fast   hold  +0.049        +0.005        -0.044
base-metal   shift slow   setup +2.179        +2.055        -0.125
base-metal   shift slow   hold  +0.183        +0.148        -0.036
base-metal   shift fast   setup +4.715        +4.650        -0.065
base-metal   shift fast   hold  +0.049        +0.005        -0.044
pileup-metal func  slow   setup +0.115        -0.184        -0.299
                                              (TNS -3.202,
                                              46 endpoints)
pileup-metal func  slow   hold  +0.244        +0.201        -0.043
pileup-metal func  fast   setup +2.216        +2.132        -0.084
pileup-metal func  fast   hold  +0.050        +0.008        -0.042
pileup-metal shift slow   setup +2.026        +1.902        -0.124
pileup-metal shift slow   hold  +0.244        +0.201        -0.043
pileup-metal shift fast   setup +4.660        +4.607        -0.053
pileup-metal shift fast   hold  +0.050        +0.008        -0.042
============ ===== ====== ===== ============= ============= ==========

Over every endpoint the kit moves slack down almost everywhere. The median
move is -0.049 to -0.054 ns at the slow corner and -0.032 to -0.035 ns at
the fast corner, in both checks and both layouts, and no endpoint gains more
than 15 ps.

The run table has one row for each layout on the kit's files, with the worst
setup slack and TNS of ``func`` at the slow corner and the worst hold slack
of both corners. The platform's figures are sign-off's and have their rows.

Largest moves among the worst paths
-----------------------------------

The 100 worst endpoints of each set were joined by name (100 to 131
endpoints a check). The largest moves were:

============ =============== =========================================== ========= ========= =======
layout       check           endpoint                                    platform  kit       move
============ =============== =========================================== ========= ========= =======
base-metal   func slow setup ``u_window_sum.halo_column_sums[37]/D``     +0.706    +0.384    -0.322
base-metal   func slow hold  ``u_latency_ring.capture[154]/SCD``         +0.286    +0.219    -0.066
base-metal   func fast hold  ``u_jet_history.g_entry[19].jets[124]/SCD`` +0.080    +0.036    -0.045
base-metal   func fast hold  ``u_jet_history.g_entry[50].jets[131]/SCD`` +0.049    +0.005    -0.044
pileup-metal func slow setup ``u_window_sum.core_sums[1123]/D``          +0.378    +0.056    -0.323
pileup-metal func slow setup ``u_window_sum.halo_column_sums[134]/D``    +0.179    -0.137    -0.317
pileup-metal func slow setup ``u_window_sum.bias_less_offset_q[13]/D``   +0.115    -0.184    -0.299
pileup-metal func slow hold  ``u_jet_history.g_entry[55].jets[132]/SCD`` +0.318    +0.247    -0.071
pileup-metal func fast hold  ``u_jet_history.g_entry[55].jets[132]/SCD`` +0.056    +0.008    -0.048
============ =============== =========================================== ========= ========= =======

(``u_window_sum`` is under ``u_trigger``, and ``u_latency_ring`` and
``u_jet_history`` under ``u_readout``.) ``g_entry[50].jets[131]/SCD`` and
``bias_less_offset_q[13]/D`` are the worst endpoints of their check on both
sets. The setup loss lies in the data paths. On the worst ``func`` setup
endpoints at the slow corner whose worst path starts at the same register in
both sets, the arrival moved +0.118 to +0.254 ns (base) and +0.140 to +0.296
ns (pile-up), and the required time by less than 22 ps. About three quarters
of the hold loss is an earlier arrival, mostly in the launch clock, and a
quarter a later required time: the arrival moved -0.010 to -0.040 ns and the
required time -0.009 to +0.032 ns.

Cells whose arcs moved most
---------------------------

Delay changes were summed by library cell over the arcs that both sets have
on the paths of endpoints that both sets list (kit minus platform, ns, with
the largest change of one arc):

============ ================ ================== ======== ======== =====
layout       check            cell               summed   largest  arcs
============ ================ ================== ======== ======== =====
base-metal   func slow setup  sg13g2_a221oi_1    +3.211   +0.011   722
base-metal   func slow setup  sg13g2_inv_1       +0.906   +0.019   89
base-metal   func slow setup  sg13g2_inv_2       +0.842   +0.022   83
base-metal   shift slow setup sg13g2_inv_1       +2.895   +0.024   258
base-metal   shift slow setup sg13g2_buf_1       +1.952   +0.016   161
base-metal   func slow hold   sg13g2_buf_16      -0.444   -0.004   1183
base-metal   func slow hold   sg13g2_sdfrbpq_1   -0.215   -0.004   76
pileup-metal func slow setup  sg13g2_nand2_2     +1.693   +0.012   293
pileup-metal func slow setup  sg13g2_a21oi_2     +1.523   +0.016   216
pileup-metal func slow setup  sg13g2_xnor2_1     +1.391   +0.022   151
pileup-metal func slow setup  sg13g2_inv_4       +1.015   +0.013   163
pileup-metal func slow hold   sg13g2_buf_16      -0.248   -0.004   1285
pileup-metal func slow hold   sg13g2_buf_8       +0.224   +0.004   298
============ ================ ================== ======== ======== =====

The logic cells of the adders, the inverters and the small buffers are up to
27 ps an arc slower on the kit at the slow corner, so long logic paths lose
most. The clock buffers (``sg13g2_buf_8``, ``sg13g2_buf_16``) and the clock
gate move by up to 7 ps an arc, early arrivals down and late ones up, which
takes most of the hold margin at the fast corner. The sums by path part in
the script's output count the clock trunk that launch and capture share on
both sides, so they overstate the clock's share of a slack move.

How far the flow's repair rested on the platform's copies
---------------------------------------------------------

The flow's repair met setup and hold on the platform's copies, and sign-off
judged it on the same copies. On the kit's files ``base-metal`` still passes
every check at both corners in both modes, but its margins shrink: setup at
the slow corner in ``func`` from +0.326 to +0.184 ns (2.3% of the 6.237 ns
period), hold at the fast corner from +0.049 to +0.005 ns, with 252 endpoints
under 50 ps of hold slack against 3 on the platform's files. ``pileup-metal``
fails on the kit's files: setup in ``func`` at the slow corner reads -0.184 ns
with a TNS of -3.202 ns on 46 endpoints, all in the pile-up subtraction, the
window sums and the local-maximum stage (27 ``bias_less_offset_q``, 12
``core_sums``, 6 ``halo_column_sums`` and 1 ``u_local_max.candidates``), and
153 endpoints lie under 0.1 ns against none on the platform's files. Its
``shift`` mode and its hold pass, the hold at the fast corner with +0.008 ns.
The pile-up revision's setup closure, and nearly all of both revisions' hold
margin at the fast corner, therefore rest on the platform's copies. A layout
timed and signed off on the kit's Liberty would need new setup repair in the
pile-up datapath and more hold margin at the fast corner.

Liberty models of release 1.3.1
-------------------------------

``scripts/compare_liberty_models.py`` compares two Liberty models of the
block at one corner. It groups the ports by name (``tower_*``, ``jet_*``,
``readout_*``, ``s_axi_*``, ``scan_*``, ``l1_accept``, ``bc_reset``,
``test_mode``, ``scan_enable``, the resets, the clocks and the supplies) and
fails where a port fits no group, where a port or an arc is in one model
only, or where two tables differ in index. It gives the largest change of
every value of the setup, hold, clock-to-output, output transition and clock
tree tables of each group.

The models of both release 1.3 layouts that ``make handoff`` wrote into
``build/handoff-131`` (SHA256 ``1aa380116b42dad2`` slow, ``6107efd43385dd17``
typical, ``c6b4daa39d7de60e`` fast for base-metal, and ``df9a1ccba2f5cb4a``,
``fc18367ab0c7aaba``, ``9b974de7d8115fe7`` for pileup-metal) were compared
with release 1.3's models (``build/handoff/NAME``) at all three corners:

============ ======== =================================================== ======
layout       corner   port groups (579 ports, 2,200 tables)               result
============ ======== =================================================== ======
base-metal   slow     every group, every column: 0.0000 ns                PASS
base-metal   typical  every group, every column: 0.0000 ns                PASS
base-metal   fast     every group, every column: 0.0000 ns                PASS
pileup-metal slow     every group, every column: 0.0000 ns                PASS
pileup-metal typical  every group, every column: 0.0000 ns                PASS
pileup-metal fast     every group, every column: 0.0000 ns                PASS
============ ======== =================================================== ======

The new models are byte for byte release 1.3's. They were made from
sign-off's Liberty list, which names the platform's standard-cell files, and
the SRAM file of that list differs from the platform's only in a
``max_capacitance`` line, which no port arc reads. The hand-off of release
1.3.1 therefore still describes the block with the platform's standard-cell
timing. The paths that the kit's files move most (up to 0.32 ns) run from
register to register inside the block and appear in no port arc. How far the
kit's files would move the port arcs was not measured, because no model was
written from them.

For comparison, release 1.2's and release 1.3's models of ``base`` (the
``base-spare`` and ``base-metal`` models of ``build/handoff``) differ by up to
+0.016 ns on clock-to-output (``s_axi_rdata[21]`` from ``axi_clk``, slow
corner) and by at most 3.5 ps on setup and hold.

Seen to fail
------------

``scripts/compare_view_sets.py`` was run on copies of the base-metal results
with one fault each, and exited 1 each time::

    FAIL: base-metal shift fast_1p32V_m40C: platform hold WNS +0.050668 ns, sign-off +0.048668 ns
    FAIL: .../cut_line/base-metal/func/fast_1p32V_m40C/kit/endpoints.tsv:1000: 2 fields, expected 3
    FAIL: .../missing_file/base-metal/shift/slow_1p08V_125C/kit/hold_arcs.tsv: missing
    FAIL: .../base-metal/report.json: [Errno 2] No such file or directory: ...

The first copy had the platform's hold WNS raised by 2 ps, the second an
endpoint line cut, the third a file removed, and the fourth pointed at a
folder without sign-off's report. Its first run had also failed, on the
timer's spelling of an infinite slack (``Inf``) in ``endpoints.tsv``. The
script then wrote ``INF``, and the base-metal sessions ran again.
``scripts/view_sets.tcl`` exited 1 on a Liberty file that does not exist.

``scripts/compare_liberty_models.py`` exited 1 on four copies of the
base-metal slow model, each against the original::

    arc l1_accept core_clk setup_rising rise_constraint only in .../base-metal/jfr_slice_slow.lib
    port test_select fits no group
    FAIL: cut.lib: ends inside a group
    FAIL: bad_value.lib: pin tower_data[0]: not a list of numbers: '1.2O784'

(one setup arc removed, ``test_mode`` renamed, the file cut in half, and a
letter O in a value). Its first run on release 1.2's and 1.3's models had
failed as well, on the ``area`` line that the model writer ends without a
semicolon, which the parser now takes as ended at the line's end.

Not run, and unchecked
----------------------

The typical corner was not timed. Both sets read the platform's LEFs through
sign-off's database, so only the Liberty files differ between them, and the
LEF differences were not timed. Paths beyond the 100 worst a check are
compared by endpoint slack only. The clock arcs assume rising edges through
the trees, and the sums by path part take no credit for the shared clock
trunk. The model comparison covers the models in ``build/handoff-131`` with
the hashes above, and must run again on any later hand-off.
