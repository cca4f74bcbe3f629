Hand-off views of both revisions (handoff-01)
=============================================

The hand-off views were built with ``make handoff`` for the base (route-05)
and the pile-up revision (route-06) from the reference layouts in
build/flow. Neither revision has a ``make signoff`` folder yet, so the runs
took sign-off's parasitics from the earlier runs of the same layouts,
``SIGNOFF_DIR=build/signoff/full-snap2c`` for the base and
``SIGNOFF_DIR=build/signoff/pileup-slack`` for the pile-up revision. The
layout's final DEF of the base is byte for byte the one that full-snap2c
read. Make was given ``-o`` for 6_final.gds, 6_final.def and 2_floorplan.odb,
because the layout stamps of both revisions are older than flow/config.mk and
make would otherwise have rebuilt the layouts. With two sessions at a time on
two cores the base took 237 s and the pile-up revision 287 s.

Cause
-----

The first cut of the views copied the flow's own SPEF and the constraint
files, which source the sign-off helper from /opt, wrote no check, and built
the Liberty views from the flow's extraction with ``set_drive 0`` after a
``set_driving_cell``, which leaves the driver in place. The pin order file
was copied from the flow's work folder and committed nowhere.

Fix
---

Every view is now written into the revision's work folder, checked there and
only then copied into build/handoff/REVISION, which also receives a
SHA256SUMS file.

* LEF: ``write_abstract_lef -bloat_occupied_layers`` on the final DEF, then
  ``scripts/check_abstract.py`` against the same DEF.
* SDC: both modes are read on the final DEF with sign-off's slow-corner SPEF
  and ``write_sdc`` resolves the helper's reference pins and every variable.
  ``scripts/check_sdc.tcl`` then reads each file alone on the hand-off
  netlist. It fails on a line that loads another file, on any warning or
  error while reading, and on a missing clock.
* SPEF: sign-off's three files, copied. A missing one stops the rule with a
  message, and no other extraction stands in.
* Pin order: ``doc/jfr_slice.pins``, written by ``make pin-order`` from the
  floorplan's file with a first line naming its generator, and held to each
  final DEF by ``scripts/check_pin_order.py`` (``make check-pins``,
  ``make check-pins-revisions``).
* Liberty: recorded in handoff-02-liberty.rst.

Results
-------

=========================== ===================================================
check                       both revisions
=========================== ===================================================
abstract against final DEF  PASS, 577 signal and 2 supply pins, 2815.2 by
                            2018.52 um, obstructions on Metal1 to TopMetal1
``func`` constraints        PASS, read with no warning
``shift`` constraints       PASS, read with no warning
pin order file              PASS, 577 pins against each final DEF
base against pile-up DEF    PASS, 579 pins and the die area equal
``make pin-order``          the committed file equals what both floorplans wrote
=========================== ===================================================

The written ``func`` constraints were timed with sign-off's parasitics in the
Liberty check's flat sessions, and give the figures of the sign-off runs
full-snap2c (base) and pileup-slack (pile-up):

========= ======= ================ ================ ================ ================
revision  corner  setup, views     setup, sign-off  hold, views      hold, sign-off
========= ======= ================ ================ ================ ================
base      slow    +0.1016 ns       +0.1016 ns       +0.1507 ns       +0.1507 ns
base      typ     +1.4635 ns       +1.4710 ns       +0.1015 ns       +0.1015 ns
base      fast    +2.0936 ns       +2.1015 ns       +0.0456 ns       +0.0456 ns
pile-up   slow    -0.0369 ns       -0.0369 ns       +0.2137 ns       +0.2137 ns
pile-up   typ     +1.6219 ns       +1.6127 ns       +0.1084 ns       +0.1084 ns
pile-up   fast    +2.2174 ns       +2.2020 ns       +0.0510 ns       +0.0510 ns
========= ======= ================ ================ ================ ================

The constraints are resolved at the slow corner, so the reference pin of each
clock is the register nearest the mean arrival there. Sign-off picks that
register afresh at each corner, and the typical and fast setup figures, which
come from port paths, differ by 16 ps at most.

Failing inputs
--------------

Each check was given doctored copies once, and failed with exit 1::

    bc_reset: direction OUTPUT in the LEF, INPUT in the DEF
    tower_valid: the LEF has Metal3 (0 369.5 0.8 369.7) where the DEF has Metal3 (0 369.08 0.8 369.28)
    obstructions on ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5'], not on [...]
    FAIL: 3 differences

    size 2815.2 by 2018.1 um against the die's 2815.2 by 2018.52 um
    FAIL: 1 differences

    line 5: tower_data[1] at 0.000 380.940 in the DEF, 0.000 377.160 in the file
    line 6: tower_data[0] at 0.000 377.160 in the DEF, 0.000 380.940 in the file
    line 494: l1_accept at 1918.080 2018.520 in the DEF, 1918.560 2018.520 in the file
    FAIL: 3 differences

    Warning 366: jfr_slice_func_misspelled.sdc line 18, port 'l1_acept' not found.
    sdc check: FAIL, 3 faults

    sdc check: constraints/jfr_slice_func.sdc:14 loads another file: source [...] jfr_slice_common.sdc
    sdc check: constraints/jfr_slice_func.sdc:17 loads another file: source /opt/signoff/sdc.tcl
    sdc check: FAIL, 2 faults

    sdc check: Error: unknown_command.sdc, 2 invalid command name "set_bogus"
    sdc check: no clock axi_clk
    sdc check: FAIL, 2 faults

The first three are a LEF with a pin moved by 0.42 um, a direction changed
and the TopMetal1 obstruction deleted, a LEF 0.42 um short, and a pin order
file with two tower pins swapped and ``l1_accept`` moved by one track. The
last two are the written constraints with one port misspelled and the
committed constraint file itself.

The first version of the SDC check captured the timer's messages with
``with_output_to_variable``, which also swallows errors. It read a file with
an unknown command and kept quiet, so the check now collects the messages
with the timer's string redirection and catches the error itself.

Not checked
-----------

The GDS and the netlist are the flow's files, copied. Sign-off's lvs and
equivalence checks cover them, and no check here compares them again. The
``shift`` constraints were read back but not timed. Nothing was tried at a
chip level.
