Layout check bounds
===================

The layout check held every placed layout to 70% of the core, counting every
cell and the SRAMs, while the outline was sized on the synthesized cells with
scan flops and the SRAMs, at 60.6% for the base and 63.0% for the pile-up
revision. The 70% bound passed both revisions with room for a netlist several
points larger, and it did not tell one revision from the other. The die ratio
was held to 1.35 to 1.45, a window that the plan did not state.

The check now sums the placed cells that come from the synthesized netlist and
the SRAMs, which is the outline's basis, and holds that figure to the
revision's planned one within 1.2 points. Tie cells, port buffers and repair
buffers are counted apart and held to 5.0% of the core. A cell of unknown
origin fails the check. The die must lie within 0.01 of 1.4 : 1. The Makefile
passes the planned figure of the revision (``CHECK_PLANNED_UTILISATION_base``
= 60.6, ``CHECK_PLANNED_UTILISATION_pileup`` = 63.0), and an unset or
non-numeric bound fails the check. The tolerances are derived in the plan
(Floorplan, Outline).

Inputs
------

``make check-layout`` was not run, because it would rewrite ``3_place.def`` in
build/flow, which holds the reference layouts. The base's ``3_place.def`` there
is older than its placed database and has the route-04 outline (2884.32 um by
2060.10 um). The placed databases of the base (route-05 outline) and of
route-06 were therefore written out as DEF (``read_db``, ``write_def``) into a
folder of this run, and the check was run on them directly, on one core, with
the Makefile's values::

    CHECK_DEF=.../3_place_base.def CHECK_PLANNED_UTILISATION=60.6 \
    CHECK_UTILISATION_TOLERANCE=1.2 CHECK_MAX_ADDED_UTILISATION=5.0 \
    CHECK_ASPECT=1.4 CHECK_ASPECT_TOLERANCE=0.01 ... \
      openroad -no_init -exit scripts/check_layout.tcl

Both revisions pass::

    netlist cells and SRAMs 59.76% of the core (cells 2215397 um2, SRAMs 1118166 um2, core 5578453 um2), planned 60.6% within 1.2
    added by the flow 3.54% (ties 40447 um2, port buffers 4028 um2, repair buffers 152968 um2), at most 5.0
    placed 63.30%
    die 2815.20 um by 2018.52 um, 1.3947 : 1, planned 1.4 : 1 within 0.01
    layout check: passed

    netlist cells and SRAMs 62.43% of the core (cells 2364290 um2, SRAMs 1118166 um2, core 5578453 um2), planned 63.0% within 1.2
    added by the flow 4.14% (ties 40563 um2, port buffers 4046 um2, repair buffers 186401 um2), at most 5.0
    placed 66.57%
    layout check: passed

The synthesized netlists (96,624 and 108,379 cells) give 3.380 mm2 and
3.515 mm2 with scan flops and SRAMs by LEF sizes. The flow took out every
synthesis buffer (0.049 mm2 in each revision), and repair's resizing and
remapping added 0.003 mm2 to the base and 0.016 mm2 to the pile-up netlist.

Results
-------

============================== ============= ============= ===============
input                          before        after         after, result
============================== ============= ============= ===============
base, route-05 outline         63.3%, pass   59.76%        pass
pile-up, route-06              66.6%, pass   62.43%        pass
base, stale ``3_place.def``    60.6%, pass   57.22%        fail
============================== ============= ============= ===============

Before, the figure is every cell and the SRAMs against 70%. After, it is the
netlist's cells and the SRAMs against the revision's planned figure. The stale
DEF in build/flow/base passed the old check although its core is 5.835 mm2.

Bad inputs
----------

Each new bound was shown to fail once, every run with exit code 1.

================================================ ==========================================================
input                                            report
================================================ ==========================================================
base held to 63.0% with no tolerance             ``FAIL netlist cells and SRAMs at 59.76%, not 63.0% within 0``
pile-up held to the base's 60.6% within 1.2      ``FAIL netlist cells and SRAMs at 62.43%, not 60.6% within 1.2``
base with the flow's cells held to 3.0%          ``FAIL flow's cells at 3.54%, over 3.0%``
base DEF with the die 2200.00 um high            ``FAIL die aspect 1.2796, not 1.4 within 0.01``
base DEF with rebuffer24804 renamed spare24804   ``FAIL 1 cells of unknown origin``
planned utilisation unset                        ``FAIL CHECK_PLANNED_UTILISATION is not a number``
================================================ ==========================================================

The doctored die also moves the north edge away from its 112 pins, which the
pin side check reports as well (113 failures in all).

Not checked
-----------

The tolerances rest on one placement of each revision. The check tells the
flow's cells by the names that the placer and repair give them (``input``,
``output``, ``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``, ``hold`` and
a few more), so a flow that names its insertions otherwise fails the check
until the list is extended. It classifies the cells of a placed DEF only. The
base's final DEF fails with 8,539 cells of unknown origin (clock tree buffers,
antenna diodes and the scan enable tree). The stale ``3_place.def`` in
build/flow/base fails the new check until the flow writes it again, while the
placed database it should reflect passes.
