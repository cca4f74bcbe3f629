GDS without write dates, and XOR against the release commits (gds-01)
=====================================================================

Up to release 1.3 the flow's merge wrote the time of writing into the BGNLIB
record and every BGNSTR record of the final GDS, so two builds of one commit
gave GDS files that differed in those bytes alone, and a rebuilt GDS could not
be matched to a released one by its hash. Commit ``d193e4c`` clears the dates
after the merge (``scripts/gds_dates.py clear`` in the rule of
``6_final.gds``). Release 1.3.1 must show that each new GDS of a released
layout has no geometric difference from the GDS that its release commit
writes, so each of the eight layouts was built again at ``d193e4c`` and at its
release commit, and the two were compared.

Builds
------

Every build was a clean clone of the named commit with an empty build folder
of its own. The layouts of one commit were built as two chains side by side,
base and pile-up, pinned to seven cores with four threads a layout step, beside
a sign-off run on the other cores. A layout that a later one starts from was
built with ``make REVISION=R final``, because the later layout reads its
parasitics, which only ``final`` writes. The last layout of a chain was built
with ``make REVISION=R final-gds``, or with the path of its ``6_final.gds`` at
commits that have no such target.

============ ==================================================== ==================
commit       layouts built (kept)                                 wall time
============ ==================================================== ==================
``d193e4c``  all eight (all eight)                                about 18 min
``ad871b6``  base, pileup (both)                                  8 min 49 s
``1424683``  base, pileup, base-eco, pileup-eco (the last two)    12 min 3 s
``03869d4``  the six up to release 1.2 (base-spare, pileup-spare) 16 min 50 s
``ce8fe03``  not rebuilt; the release run's build of all eight    none
             (runs/release-1.3.rst) holds what this commit writes
``d54073d``  all eight (base-metal, pileup-metal)                 17 min 21 s
============ ==================================================== ==================

The first pass at ``d193e4c`` built base and pileup with ``final-gds`` and
then stopped at base-eco and pileup-eco::

    make: *** No rule to make target 'build/flow/base/parasitics/6_final_slow.spef',
    needed by 'build/flow/base-eco/results/ihp-sg13g2/jfr_slice/base-eco/6_1_fill.odb'.  Stop.

The second pass went on in the same build folder with ``final``, so the time
above is the sum of both passes. ``python3 scripts/gds_dates.py check`` passed
on all eight new GDS files (212 records each, none dated). The SHA256 of the
new GDS files::

    332f35e53804023a0f0ea381c5e46ffa1d11cf1af69143d29d3dfb67e32f6ab7  base
    19b15b512cd09e5bf33432a1396a7c1758f6b39032595e18fb37475a1d9404c1  pileup
    79a569b3f61be0981f66c3b88bd247f362e34dc18c6bc576a31ebfa0e0ce4b22  base-eco
    5d1cc06734fab31e3c9426f61cffb0eaa862ce46a86579c8af317c10f9035268  pileup-eco
    6dc090f24816f53150b181cfda9d219a3ed6586117b4f67ec234d3609699de1a  base-spare
    d179206adb90e0e6c474dcae94ce52ded1ad2523c660cbab375f5cda3d346bbd  pileup-spare
    0c999cb1e4e814f6beb744f20a6f9a5bb7be6bc91795681205c6e220829b85f7  base-metal
    7c1a8f4cf33036e466c2dd41e1b3be727f1cd8243a917b4d4b8295bb44b97a5f  pileup-metal

The release 1.3 DEFs and netlists came out as in runs/release-1.3.rst (MD5
``4105d8b9`` and ``ba3e5ac4``, ``391e3e97`` and ``61097812``).

Comparison
----------

Each new layout was compared with the one of its release commit in three
ways:

* ``cmp`` of ``6_final.def`` and of ``6_final.v``,
* ``cmp`` of the new GDS with a copy of the release GDS whose dates were
  cleared by ``scripts/gds_dates.py clear``,
* ``scripts/gds_xor.py --threads 4`` on the new GDS and the release GDS as
  written, pinned to four cores.

The XOR passes a pair only where the cells and their instance counts, the flat
shape and label counts of every layer and datatype, the XOR of every layer and
the labels (layer, datatype, string and position) are all equal.

============ ========== ======= ======= ============ ======= ============ =========
layout       release    DEF     netlist GDS, dates   XOR     labels       XOR time
             commit                     cleared
============ ========== ======= ======= ============ ======= ============ =========
base         ad871b6    equal   equal   equal        PASS    5,636,921    206 s
pileup       ad871b6    equal   equal   equal        PASS    5,689,160    196 s
base-eco     1424683    equal   equal   equal        PASS    5,637,539    220 s
pileup-eco   1424683    equal   equal   equal        PASS    5,689,750    200 s
base-spare   03869d4    equal   equal   equal        PASS    5,644,665    195 s
pileup-spare 03869d4    equal   equal   equal        PASS    5,696,636    210 s
base-metal   ce8fe03    equal   equal   equal        PASS    5,644,665    290 s
pileup-metal ce8fe03    equal   equal   equal        PASS    5,696,636    253 s
============ ========== ======= ======= ============ ======= ============ =========

Every pair had 34 layers and 211 cells under ``jfr_slice`` and no XOR piece on
any layer. The XOR took 1.3 to 1.4 GB of memory. Most of its time goes to the
XOR itself and about a quarter to the labels, as on base-metal::

    time: read 14 s, xor 197 s on 4 threads, labels 79 s, 289 s in all
    gds xor: PASS new/base-metal.gds release/base-metal.gds: 34 layers, 211 cells, 5644665 labels equal, no XOR difference, 289 s

The earlier layouts that each release commit built on the way were also
compared with the new ones, by ``cmp`` of the DEF, the netlist and the GDS with
dates cleared: base and pileup of ``1424683`` and ``03869d4``, base-eco and
pileup-eco of ``03869d4``, and all eight of the release 1.3 run of
``ce8fe03``. All were equal.

Layouts of the extra DRC run
----------------------------

The extra DRC rules of drc-02 ran on release 1.3 GDS files built at
``d54073d``, whose SHA256 that record lists. Those files are no longer on disk,
and their dates would keep them from matching a rebuild by hash, so both
release 1.3 layouts were built again at ``d54073d`` as above and compared with
the new ones in the same three ways. The DEFs, the netlists and the GDS with
dates cleared were equal, and so were those of the six earlier layouts of that
build::

    gds xor: PASS new/base-metal.gds rel-d54073d/base-metal.gds: 34 layers, 211 cells, 5644665 labels equal, no XOR difference, 180 s
    gds xor: PASS new/pileup-metal.gds rel-d54073d/pileup-metal.gds: 34 layers, 211 cells, 5696636 labels equal, no XOR difference, 188 s

Seen to fail
------------

``scripts/gds_xor.py`` (as committed in ``8e14c7c``) was run on the release
base-metal GDS against two copies of it, each changed in the bytes of one
record: one with a Metal2 shape of the top cell (the ``axi_clk`` pin) moved by
5 nm in x, and one with the label ``jet_data[0]`` on 30/25 renamed
``jet_data[1]``. Both failed and named the layer::

    10/0    4115308    4115308         0         0       2     0.005075  xor at (1910.78,2017.825;1910.985,2018.52)
    gds xor: FAIL ../release/base-metal.gds base-metal-moved.gds: layers 10/0 differ
    30/25          0          0    620999    620999       0     0.000000  1 labels only in the first: 'jet_data[0]' at (2814.8, 1186.08); 1 labels only in the second: 'jet_data[1]' at (2814.8, 1186.08)
    gds xor: FAIL ../release/base-metal.gds base-metal-label.gds: layers 30/25 differ
    exit 1

On small test files (with the same commit) it also failed on a layer present in one file only, on a
cell added under the top, on a file with two top cells and no ``--top``, on a
file that is not GDS, on a cut file and on a missing file. A comparison started
before the release file was in place failed on the missing file as well.

``scripts/gds_dates.py check`` on the release 1.3 GDS as written by
``ce8fe03`` failed::

    gds dates: FAIL, 212 of 212 records of release/base-metal.gds carry a date
    gds dates: FAIL, 212 of 212 records of release/pileup-metal.gds carry a date

Repeated build
--------------

The landing check of ``4b59d2e`` (``.ci/run`` on a clean clone, alone on the
machine, passed in 1,536 s) built all eight layouts again with the view-set
choice and the hand-off changes of release 1.3.1 in the Makefile. Its final
GDS, DEF and netlist of every layout are byte for byte those of the
``d193e4c`` builds above (SHA256), so the XOR results hold for that commit
too.

Not checked
-----------

The XOR compares labels by layer, datatype, string and position, not by
orientation, size or font, and it does not compare GDS properties. Instances
are compared by count for each cell, and their placement only through the flat
geometry. Paths are compared as the polygons they cover. The XOR times of the
table were taken beside the builds and a sign-off run. After the builds, the
XOR of the ``d54073d`` pairs took 180 s and 188 s. The script needs the
``klayout`` module of ``python3``, which ``.ci/run`` does not install, and
without it the script fails at the import.
