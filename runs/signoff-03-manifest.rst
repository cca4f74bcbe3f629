Manifest of signed-off layouts and the short sign-off (signoff-03)
==================================================================

A release run signed off every layout of every release, which took 3 h 22
min for the eight layouts of release 1.3 and would no longer fit a working
day at ten or twelve. ``make signoff-all`` keeps that run and writes, from
each finished sign-off that ended SIGNOFF PASS, the layout's entry in
``signoff/manifest.json`` (``scripts/manifest.py write``). ``make signoff``
now checks each earlier layout against its entry (``signoff-earlier-R``):
its DEF, GDS, final netlist and synthesis netlist must be the entry's, or
the target fails and no sign-off is run for it; where only its sign-off
inputs differ, it is signed off again and its entry renewed; otherwise the
recorded verdict is printed. The current release's layouts are signed off
whole. This record holds the tests of that machinery, made on the layouts of
the release 1.3 release run (at ``ce8fe03``) with the scripts of
``85f9894``. The first real manifest is written by the release 1.3.1 release
run, so every entry here went to a scratch manifest outside the repository.

What an entry holds
-------------------

Three entries were written from whole sign-off runs that ended SIGNOFF PASS:
``base-metal`` (by hand from its run folder), ``pileup-metal`` and
``base-spare`` (each by ``make signoff-revision``, which keeps the run's
printout in ``build/signoff/R.log`` for the verdict line). Each holds 101
input files, 9 tool versions and one pending row::

    manifest: base-spare written from build/signoff/base-spare (SIGNOFF PASS jfr_slice-base-spare: 31 passed;
      not applicable: rebuilt, levels, faults, 101 input files, report 8b80e3c9f7ea)

The inputs are every file outside the run folder that the run's tool scripts
and command lines (``*.cmd``, ``*.tcl``, ``*.ys``, ``*.sh`` and the like,
outside the simulators' object folders) name, the files of every folder that
they name, every input that ``report.json`` lists, the files that the
design's JSON names (bench, data, model and specification) and the sign-off
configuration with its included files. For ``base-metal`` they are the
platform's standard-cell Liberty and LEFs, the kit's SRAM simulation models,
DRC deck, Magic start-up file and RC rules, sign-off's SDC helper, the final
DEF and GDS, the release 1.2 DEF that its frozen check starts from, the RTL,
bench and model copies, the synthesis netlist, the constraints, the design
JSON, the interface specification, the test vectors and the three
configuration files. Paths are kept relative to the project or as
``$PDK_ROOT/`` and ``$FLOW_HOME/``, and the run folder's own files are left
out. The tool versions are asked of each program that a command line starts
(OpenROAD, Yosys, ABC, Verilator, KLayout, Magic, make, cc and prlimit);
the banners that the logs print (``Magic 8.3``, ``Yosys 0.69+post``) are kept
beside them. ``signoff/pending`` itself is not hashed: only its rows whose
keys apply to the layout are kept.

Tests
-----

Every test ran in ``/work/main`` on the build of the release 1.3 release run.

======================================================== =========================================== ======
Case                                                     Outcome                                     Exit
======================================================== =========================================== ======
Entry from a run that ended SIGNOFF PARTIAL              refused, entry not written                  1
(``signoff run ... --only lock,design``)
``signoff-earlier-base-spare``, nothing changed          outputs and inputs match, recorded verdict  0
                                                         printed, no sign-off
Same, base-spare's final DEF with one newline added      ``6_final.def differs from the manifest``,  2
                                                         no sign-off
Same with ``base-metal`` treated as earlier              ``6_final.def differs``, no sign-off        2
(``CURRENT_REVISIONS=pileup-metal``)
Pending row keyed to ``jfr_slice-base-metal`` only       base-spare's inputs match                   0
Pending row keyed to ``jfr_slice-base-spare``            inputs differ, signed off again             3
Pending row keyed to ``jfr_slice`` (every layout)        inputs differ, signed off again             3
Own pending row that no layout claims                    fails, names the key                        1
Kit copy with one SRAM model file changed                inputs differ, base-spare signed off again  0
(``PDK_ROOT=/var/cache/jfr/pdk-copy``)                   (SIGNOFF PASS) and its entry renewed
``FLOW_HOME`` or ``PDK_ROOT`` unset, ``make`` and         stops at once naming the variable           2
``.ci/run``
======================================================== =========================================== ======

The refusal::

    manifest: FAIL, the run in build/signoff/partial-test ended 'SIGNOFF PARTIAL jfr_slice-base-metal
      (not signed off): 2 passed; not run: bench, ...' (report.json: PARTIAL), and only SIGNOFF PASS is written

The changed DEF of an earlier layout::

    python3 scripts/manifest.py outputs /var/cache/jfr/s131/test-manifest.json base-spare
    manifest: FAIL, base-spare: build/flow/base-spare/results/ihp-sg13g2/jfr_slice/base-spare/6_final.def differs from the manifest
    manifest: base-spare is a released layout, so no sign-off can clear this
    make: *** [Makefile:403: signoff-earlier-base-spare] Error 1

The DEF was restored with its date, and its hash read ``443002c7f97d`` again
afterwards, as before the test.

The kit file changed on a copy. The copy is a tree of links to the kit with
one real file, ``libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v``,
to which a comment line was added; sign-off names that folder in the
bench's command lines. ``make signoff-earlier-base-spare`` with
``PDK_ROOT`` set to the copy and ``SIGNOFF_DIR=build/signoff/test-base-spare``::

    manifest: base-spare DEF, GDS and netlists match the manifest
    manifest: base-spare: $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v has changed
    manifest: base-spare: sign-off inputs differ from the manifest, so it is signed off again

The sign-off ran whole from 02:18 to 02:41 UTC and the entry was renewed::

    SIGNOFF PASS jfr_slice-base-spare: 31 passed; not applicable: rebuilt, levels, faults
    manifest: base-spare written from build/signoff/test-base-spare (SIGNOFF PASS jfr_slice-base-spare: 31 passed;
      not applicable: rebuilt, levels, faults, 101 input files, report 6e1b90224697)

The renewed entry differs from the first in two items alone, the hash of
``report.json`` and that of the changed file (``07ff1dfcfb43`` to
``d3d4be3794fc``). Compared again, it matches with ``PDK_ROOT`` on the copy
and differs, exit 3, on the kit itself.

View sets
---------

A layout laid out anew reads the kit's own views (``VIEW_SET = kit``). It
was tried once on a scratch clone of ``85f9894``:
``make VIEW_SET=kit REVISION=base floorplan`` synthesized the base RTL on the
kit's slow Liberty and LEFs (96,837 cells, against 96,624 on the platform's
files in route-06) and ran the floorplan, and no log of synthesis or the flow
named a Liberty, LEF or GDS file of the platform. The layout was not taken
further, since no release lays one out anew yet. A sign-off configuration
for such a layout must also name the kit's views (``[[corner]] lib``,
``[platform] lef``), because sign-off's own views for this kit are the
platform's copies.

The slack through the pins of the metal change is now a make target on the
kit's own Liberty, and ``scripts/metal_timing.tcl`` refuses any other file.
``make metal-timing REVISION=base-metal`` gave the figures of eco-03 and of
the release 1.3 record at both corners (worst setup +0.471 ns at the slow
corner, on ``_103494_/B`` and ``spare_7_10_or2_0/X``, over 39 pins). Given
the platform's standard-cell file it stops::

    timing: /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib is not the kit's own Liberty

Not run
-------

``make signoff`` and ``make signoff-all`` as whole targets: their first runs
are the release 1.3.1 release run and the short run after it. The tool
version check was not seen to fail, since no tool could be changed here; it
compares strings that the tests above show being read.
