The kit's extra DRC rules on the release 1.3 layouts (drc-02)
=============================================================

Release 1.3 is the layout for the metal masks, so the kit's extra DRC rules,
which sign-off leaves out of a block of this size, ran on both of its final
layouts. As for release 1.1 (drc-01), each ran the ``drc`` check alone from a
copy of ``signoff/jfr_slice.toml`` that differs only in the run's name and in
``extra_rules = true``: ``make drc-extra REVISION=base-metal SIGNOFF_JOBS=12``
and the same for ``pileup-metal``, started a minute apart, side by side and
alone on the machine, at commit ``5417e13`` (layouts built at ``d54073d``).

The layouts are the final GDS files of the sign-off runs of
runs/eco-03-metal-change.rst (SHA256 of ``6_final.gds``)::

    b52864383e1e08ee57c0327989ebaf51525cf406469902b9feba7250a49bb3ee  base-metal
    fc2d2627ec77b716b11e674e0e8f7266e2fe34ef2a7e1a0f228ce4aac6471026  pileup-metal

::

    base-metal:   PASS  drc          3 of 3 items passed, 5394 s
    pileup-metal: PASS  drc          3 of 3 items passed, 5461 s

=============================== =============== ===============
figure                          base-metal      pileup-metal
=============================== =============== ===============
rule decks, report files        9               9
markers                         0               0
wall time of the run            1 h 30 min      1 h 31 min
longest deck (extra0)           5,040 s         5,051 s
=============================== =============== ===============

Memory was sampled every 30 s. The machine had up to 46.7 GB of its 47 GB in
use while both runs' decks overlapped, more than the 32 GB that drc-01 saw,
and no process was killed. Two such runs side by side leave no room for
anything else.

Not run: the density rules, since the block carries no fill, and the SRAMs
stay black boxes, as in every drc run. The release 1.2 spare layouts were not
run; their base layers are those of release 1.3, whose wiring differs in 48
nets a layout on Metal1 to Metal4.
