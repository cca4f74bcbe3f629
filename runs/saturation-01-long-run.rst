saturation-01: the saturation long run
======================================

Release 1.3 makes ``DROPPED_BCS`` hold 0xFFFF until a core reset or a counter
clear, and a dropped BC whose phase-3 port cycle is the clear's own cycle C
still counts 1 after the clear (the specification's section Saturation of
DROPPED_BCS). ``ID`` reads release 3. The bench's list is full at twelve runs
and must stay under 40 s, while the count needs 65,535 drops, over 262,000
cycles, before each clear and before the core reset at saturation. The bench
patch (``eco/metal/<revision>/tb.patch``, commit ``11b87fb``) therefore puts
the short cases into ``test=clear`` and the saturation into
``test=saturation``, which ``tb/saturation_run.sh`` runs outside the list
(``tb/README.rst``, section Release 1.3).

Runs on the RTL
---------------

Each run was pinned to four cores, with every register starting from 0 as
in sign-off. The test runs 1,315,777 cycles with 328,732 dropped BCs, five
clears and 54 register reads::

    NOTE 328732 dropped BCs, 5 clears
    SUMMARY saturation: 1315777 cycles, 196 jet lists, 0 fragments ...
    saturation_run: PASS (test=saturation on the rtl of build/tb_metal/base, 29 s, of which 28 s simulation)

.. list-table::
   :header-rows: 1

   * - Design
     - ``test=saturation``
     - Duration
   * - release 1.3 RTL, base
     - pass
     - 29 s (28 s simulation)
   * - release 1.3 RTL, pile-up
     - pass
     - 26 s (25 s simulation)
   * - release 1.2 RTL with the release 1.3 bench, base
     - fail, 27 errors
     - 26 s (25 s simulation)
   * - release 1.2 RTL with the release 1.3 bench, pile-up
     - fail, 27 errors
     - 28 s (27 s simulation)

The release 1.2 RTL is the counter clear's copy in ``build/clear/<revision>``
with only the new ``tb.patch`` applied. It fails on the ``ID`` read of
``start_bench`` and then at every read past 65,535 drops, because its count
wraps::

    ERROR 27 [saturation] read of 0x000 gave 0x4a461105, expected 0x4a463105
    ERROR 266289 [saturation] DROPPED_BCS reads 0x03e7 after 1000 drops past saturation, expected 0xffff
    ERROR 528611 [saturation] DROPPED_BCS reads 0x0002 after 3 drops past saturation, expected 0xffff

The run that holds ``test=clear`` fails on the same RTL in both revisions
with three errors, the ``ID`` read of ``start_bench`` and the two of the new
case::

    ERROR 849 [clear] read of 0x000 gave 0x4a461105, expected 0x4a463105
    ERROR 849 [clear] ID reads 0x4a461105, expected 0x4a463105
    ERROR 3461 [pileup,clear] ID reads 0x4a461205, expected 0x4a463205

.. list-table:: Base revision, same bench
   :header-rows: 1

   * - Read
     - Release 1.2 RTL
     - Release 1.3 RTL
   * - ``ID``
     - 0x4A461105
     - 0x4A463105
   * - ``DROPPED_BCS`` after 65,535 drops
     - 0xFFFF
     - 0xFFFF
   * - ``DROPPED_BCS`` after 66,535 drops
     - 0x03E7
     - 0xFFFF
   * - ``DROPPED_BCS`` after a clear in phase 3 of a dropped BC at 0xFFFF
     - 1, the old run having wrapped
     - 1

A copy of the release 1.3 RTL that blocks the increment at 0xFFFF whatever
the clear (finding F1 of the design review) passes every step but the clear in phase
3, where the new run reads 0 and then 2::

    ERROR 1315659 [saturation] DROPPED_BCS reads 0x0000 after a clear in phase 3 of a dropped slot, expected 0x0001
    ERROR 1315691 [saturation] DROPPED_BCS reads 0x0002 two drops after the clear in phase 3, expected 0x0003

Runs on the final netlists
--------------------------

``tb/saturation_run.sh --netlist`` builds the same bench around a final
netlist, with the kit's cells read from the slow corner's Liberty, the bench's
model of the clock gate and the kit's SRAM model, and no delays. The release
1.3 netlists were those of the development runs of the metal stage in
``build/flow/base-metal`` and ``build/flow/pileup-metal`` (MD5 ``391e3e97``
and ``61097812``), copied before the runs.

.. list-table::
   :header-rows: 1

   * - Netlist and bench
     - ``test=saturation``
     - Duration
   * - ``base-spare`` (release 1.2), base bench
     - fail, 27 errors, the same as on the release 1.2 RTL
     - 574 s (566 s simulation)
   * - ``base-metal``, base bench
     - pass
     - 564 s (556 s simulation)
   * - ``pileup-metal``, pile-up bench
     - pass
     - 625 s (618 s simulation)

The release 1.2 netlist fails as its RTL does::

    ERROR 27 [saturation] read of 0x000 gave 0x4a461105, expected 0x4a463105
    ERROR 266289 [saturation] DROPPED_BCS reads 0x03e7 after 1000 drops past saturation, expected 0xffff

Function checks and faults
--------------------------

Sign-off's function checks on the release 1.3 RTL of both revisions
(``--only lock,design,bench,coverage,mutants``, four threads, one at a time)
passed with the bench of ``11b87fb``::

    base-metal    PASS  bench  16 of 16 items passed, 786 s   PASS  mutants  2 of 2 items passed, 1060 s
    pileup-metal  PASS  bench  16 of 16 items passed, 811 s   PASS  mutants  2 of 2 items passed, 1067 s

Their first draw left the survivors of release 1.1 (base 23, 30 and 100,
pile-up 24 and 100) and put no mutant on a line of the change. Six copies of
the base RTL with a fault on the count's line were run through the twelve
listed runs and the saturation run. Four pass every listed run and fail only
the saturation run: the increment blocked at 0xFFFF whatever the clear, the
clear's term stuck at 1, and the all-ones constant with bit 15 or bit 0
inverted. The compare inverted fails ``test=phase``, ``test=random`` and
``test=clear``, and a drop lost in the clear's cycle at any count fails
``test=clear``, first in its new case::

    ERROR 991 [clear] DROPPED_BCS reads 0 after a drop in the clear's cycle, expected 1

What was not run
----------------

The runs start from a zero state only, not from the random start states of
sign-off's gate-level check. The netlist runs use no delays and the slow
corner's Liberty functions. The release 1.3 netlists were not yet those of a
sign-off run, so the netlist runs must be repeated on the released ones.
The bench's reads are checked against the specification, not against the
model. The model's saturating count has unit tests of its own
(``test_model.py``, class ``CounterClear``, 8 tests passed on the base copy).
