Hand-off of the spare-cell layouts (handoff-03)
===============================================

Release 1.2 replaces release 1.1 as the layout for the base masks, so its
hand-off must give the chip exactly the abstract, pins and pin order of
release 1.1, and must list the spares that a later metal-only change will
use. The views of ``base-spare`` and ``pileup-spare`` were built from the
first final layouts of the spare-cell stage, whose final DEFs have these
SHA-256 sums:

============= ====================================================================
revision      6_final.def
============= ====================================================================
base-spare    ccee21df0f13b4860f352e7565dc234b350baa2bec3f25f5363e22d53de834c0
pileup-spare  35097fb03e2d4f5b222d27b657dce4dd63045e96733d176094d10db1077e4634
============= ====================================================================

Cause
-----

Before this change the hand-off knew four revisions. It held each abstract
to its own final DEF only, so an abstract that was self-consistent but
differed from the one that the chip had already integrated would have
passed. The pin comparison covered the three later layouts against the base
and stopped at the first failure, and nothing listed the spares.

Fix
---

* ``make handoff`` builds all six revisions, four at a time. A spare
  revision waits for the release 1.1 revision that it replaces.
* The abstract of a spare revision is checked against its final DEF as
  before and then against the release 1.1 abstract of the same revision,
  found beside its own hand-off folder (``scripts/check_abstract.py
  --released``). Size, class, the foreign, origin and symmetry statements,
  every pin's name, place in the file, direction, use, antenna figures,
  layers and rectangles, and the obstruction layers must be equal. Obstruction rectangles may differ only
  where both abstracts cover the whole outline on that layer, which is
  reported. The abstract is copied into the hand-off folder only when both
  checks pass.
* ``jfr_slice.spares`` is written by ``scripts/spare_list.py`` from the final
  DEF, and names its generator on its first line. It gives each cluster,
  row then column, with every spare's master, placed origin and orientation,
  and the five tie nets with their driver and loads. The script writes
  nothing and exits 1 if the layout has no spares, a ``spare_*`` instance or
  net does not parse, a cluster lies off the grid (15 columns in each band
  row, 9 in each channel row) or the grid lacks one, or a cluster differs from the planned mix of 20 cells,
  from the masters or from the planned tie net loads.
* ``make check-pins-revisions`` holds all six final DEFs to the committed pin
  order and to the base layout's pins and die, and runs every comparison
  before it fails.

Results
-------

Views of both spare revisions, built one at a time on two cores (21 s and
22 s without the Liberty, SPEF and SDC views)::

    PASS: 577 signal pins and 2 supply pins equal in name, direction, use, layer and shape;
      size 2815.2 by 2018.52 um; obstructions on Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
    PASS: .../base-spare-work/jfr_slice.lef against the released .../base-eco/jfr_slice.lef:
      size 2815.2 by 2018.52 um, 577 signal and 2 supply pins equal in name, order, direction,
      use, layer and shape; obstructions on Metal1,...,TopMetal1, rectangles equal
    spare list: PASS, 123 clusters of 20 cells in the planned mix, 2460 spare cells,
      615 tie nets with the planned loads

The pile-up revision gave the same lines against ``pileup-eco``. The
abstract is written with every used layer bloated to the outline, so the
spares change no obstruction rectangle, and both release 1.2 abstracts are
byte for byte the abstracts of release 1.1's hand-off run.

==================================== ===================== =====================
item                                 release 1.1           release 1.2
==================================== ===================== =====================
abstract size                        2815.2 by 2018.52 um  the same
signal and supply pins               577 and 2             the same, in order
obstruction layers                   Metal1 to TopMetal1   the same, full outline
pin order file, all final DEFs       4 layouts pass        6 layouts pass
pins and die against the base        3 layouts pass        5 layouts pass
chain file                           base-eco, pileup-eco  byte for byte the same
spare list                           none                  123 clusters each
widest cluster, x plus y of origins                        152 um (base, 6 1),
                                                           219 um (pile-up, 3 10)
==================================== ===================== =====================

The widest cluster of the pile-up layout spans 94.6 by 124.7 um of cell
origins.

Failing inputs
--------------

Each check was run once on a bad input and failed with exit 1, leaving
nothing in the hand-off folder::

    bc_reset: direction OUTPUT, released INPUT
    tower_valid: Metal3 (0 369.5 0.8 369.7) where the released abstract has Metal3 (0 369.08 0.8 369.28)
    obstructions on ['Metal1', ..., 'Metal5'], released on ['Metal1', ..., 'Metal5', 'TopMetal1']
    FAIL: 3 differences between spare-bad1.lef and the released .../base-eco/jfr_slice.lef

    pins: tower_data[1] listed where the released abstract lists tower_data[0]
    Metal4: obstruction has Metal4 (0 0 2815.2 1000), Metal4 (0 1000.2 2815.2 2018.52)
      where the released abstract has Metal4 (0 0 2815.2 2018.52)
    FAIL: 2 differences between spare-bad2.lef and the released .../base-eco/jfr_slice.lef

    spare list: FAIL, build/flow/base-eco/.../6_final.def has no spare_* cells

    spare_2_3_xor2: not spare_<row>_<column>_<kind>_<n>
    spare_4_7_mux2_0: master sg13g2_mux2_2, planned sg13g2_mux2_1
    cluster 2 3: xor2 cells [], planned 0 to 0
    spare_6_1_low_3: loads differ from the plan, extra none, missing [('spare_6_1_o21ai_0', 'B1')]
    cluster 8 5: tielo cells [0, 1, 2], planned 0 to 3
    spare list: FAIL, 7 faults in bad-spare/6_final.def

    pins of base-spare:
    line 3: tower_valid at 0.000 369.600 in the DEF, 0.000 369.180 in the file
    tower_valid: {... ('FIXED', '400', '369180', 'N') ...} became {... ('FIXED', '400', '369600', 'N') ...}
    make: *** [scripts/handoff.mk:170: check-pins-revisions] Error 1

The bad abstracts are copies of the base-spare abstract with a pin moved by
0.42 um, a direction changed and the TopMetal1 obstruction deleted, and with
two pins swapped in the file and the Metal4 obstruction split. The abstract
rule itself was also given a bad release 1.1 abstract through
``HANDOFF_RELEASED_LEF`` and stopped before the copy. The bad layout is the
base-spare DEF with one spare renamed, one master changed, one tie cell
deleted and one tie net load cut, and the pin comparison read the same DEF
with ``tower_valid`` moved by 0.42 um. A copy of the abstract with one extra
Metal2 rectangle inside the outline passed and printed the difference.

Picture
-------

``runs/release-1.2-floorplan.png`` (1126 by 807 pixels, 243 kB) shows the
floorplan of the base-spare layout: SRAMs in yellow, the placed standard
cells in grey, the TopMetal1 supply straps, and the spare cells in red with a
ring on each of the 123 clusters. Signal and clock wiring, filler and tap
cells are hidden. It was drawn from the base-spare final DEF above by
``flow/floorplan_image.tcl`` (openroad in its offscreen view) and reduced to
a colour map by ImageMagick, because the full-colour image is 1.4 MB::

    IMAGE_LEFS="$KIT_LEF/sg13g2_tech.lef $KIT_LEF/sg13g2_stdcell.lef $KIT_LEF/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" \
    IMAGE_DEF=build/flow/base-spare/results/ihp-sg13g2/jfr_slice/base-spare/6_final.def \
    IMAGE_FILE=build/floorplan_image/full.png QT_QPA_PLATFORM=offscreen \
      openroad -no_init -gui -exit flow/floorplan_image.tcl
    magick build/floorplan_image/full.png -strip PNG8:runs/release-1.2-floorplan.png

The script fails on a layout without spares. The session's ``exit 1`` ended
with status 0, so it raises an error instead, which was seen to end the
session with status 1 on the base-eco layout.

Not run
-------

Neither spare revision has a sign-off folder yet, so their Liberty, SPEF and
SDC views, the Liberty check, the SHA256SUMS file and a whole ``make
handoff`` were not run. The SDC rule was run once on base-spare in a test
folder, with the flow's own slow-corner extraction in place of sign-off's,
and both modes were read back with no warning. Those files are not views.
The GDS and the netlist are the flow's files, copied, and are checked by
sign-off only. The spare list does not check that spare outputs are open or
that the spares are within reach, which the layout check does.

Running the hand-off rules on a copy of the tree needs ``-o`` for each
6_final.gds. Without it, a first test of the spare-list rule on a copied
results folder started synthesis, floorplan and placement of base-spare in
the shared build folder before it was stopped. Its scan stitching rewrote
``build/flow/base-spare/jfr_slice.chains``, which was then restored as a byte
copy of base-eco's chain file, the file that its make rule copies. The
spare-cell stage does not read the chain file, and the hand-off chain files
above equal release 1.1's.
