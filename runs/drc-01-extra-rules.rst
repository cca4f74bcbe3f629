The kit's extra DRC rules on the release 1.1 layouts (drc-01)
=============================================================

Sign-off runs the kit's main DRC rules on every run and leaves the extra
rules out of a block of this size (``[decks] extra_rules = false``; its
``--release`` leaves them out too). The first attempts to run them, in whole
sign-off runs, ran out of memory beside the power and gate-level runs
(signoff-01). This run checks them once on the layouts of release 1.1, with
no other work on the machine beside its two runs.

The layouts are the final GDS files of the release 1.1 run (commit
``1424683``), the same files as in its hand-off views::

    991dfa3b7fd4ae00118965cf554dd5858069236305afc31506571ccd3ab91677  base-eco
    3f272a32c61189f79e4209420f76999459fd36b79ea092f2ba227f3af836e7d5  pileup-eco

(SHA256 of each ``jfr_slice.gds``).

Each ran the ``drc`` check alone, from a copy of ``signoff/jfr_slice.toml``
that differs only in the run's name and in ``extra_rules = true``, at 12
jobs. ``make drc-extra REVISION=base-eco SIGNOFF_JOBS=12`` (or
``pileup-eco``) lays the layout out if it is missing, makes that copy and
repeats the run; the copy that it makes is byte for byte the one
used here. The pile-up run started while the base run's longest deck was
still going, after the rest of it had ended.

::

    base-eco:   PASS  drc          3 of 3 items passed, 5928 s
    pileup-eco: PASS  drc          3 of 3 items passed, 6061 s

=============================== =============== ===============
figure                          base-eco        pileup-eco
=============================== =============== ===============
KLayout rules run               862             862
markers                         0               0
shapes missing, cells differing 0, 0            0, 0
wall time of the run            1 h 39 min      1 h 41 min
longest deck (front-end rules)  5,563 s         5,668 s
largest process, resident       8.0 GB          8.9 GB
=============================== =============== ===============

The machine had up to 23 GB in use while the base run's decks ran side by
side, and 32 GB while both runs overlapped (samples of ``free``, not a
continuous trace).

The release run's own drc check had run the main rules, 590 KLayout rules,
with no marker, in 1,623 s (base-eco). The extra rules add 272 rules in six
decks, which run one thread each, flat; the longest, with the front-end
rules (well, diffusion, poly and implant spacing, filler shapes), sets the
time.

Not run: the density rules, since the block carries no fill (the chip fills
after placing it; ``doc/integration.rst``). The SRAMs stay black boxes, as in
every drc run. Release 1.0's layouts were not run; their cells and wires
are those of release 1.1 less the counter clear's cells and reroutes.
