Liberty views against flat timing (handoff-02)
==============================================

The Liberty views of both revisions (handoff-01) were checked with
``make check-liberty`` at the slow, typical and fast corners. For each corner
the block is timed flat, its final DEF with sign-off's SPEF of that corner,
and a wrapper that holds the block as one instance of its view is timed under
the same port budgets. Every input and output must then show the same setup
and hold slack in both. A corner took about 150 s, two corners at a time.

Cause
-----

The first comparison, with the view and the wrapper timed under the hand-off
constraints as they stand, missed by up to 4.8 ns. Three faults were found in
turn, each with a report of one path in both sessions (``tower_valid`` and
``jet_valid``).

* The port budgets refer to a register clock pin inside the block, which the
  wrapper does not have. The wrapper takes that pin's clock arrival as a
  number. The timer uses the late arrival for ``-max`` and the early one for
  ``-min``, for input and output delays alike, and an output delay counts
  against the arrival rather than adding to it.
* ``write_timing_model`` leaves every derate out of the arcs that it writes. A
  two-flop test block with derates of 0.5 and 1.5 gave exactly the view that
  it gave with none. The chip's derate then covers the clock-to-output arcs,
  since they are cell delays, but not the input checks.
* Written with no driver, the view's input checks assume a step at the pin.
  The tower inputs reach their first buffer through up to 750 um of wire, and
  the step made the view 0.19 ns optimistic on ``tower_valid``.

Fix
---

Each view is written with ``set_input_transition`` at every input set to the
slew that the budgets' driver (``sg13g2_buf_2``) gives it at that corner, in
a session of its own on the hand-off constraints. The check compares the view
with flat timing under the constraints that the view was written with (no
driver, those slews, no derate), with a tolerance of 10 ps on every port. The
clock ports, whose slack is that of inner paths, and the reset ports, which
are bounded by ``set_max_delay`` from an unclocked port, are printed and not
judged. The comparison under the hand-off constraints, nominal and with the
derates, is reported and not judged.

Results
-------

View minus flat slack, judged, in ns (largest difference of any port):

========= ======= ============== ============== ============== ==============
revision  corner  input setup    input hold     output setup   output hold
========= ======= ============== ============== ============== ==============
base      slow    0.0000         0.0000         +0.0064        -0.0052
base      typ     0.0000         0.0000         +0.0058        -0.0056
base      fast    0.0000         0.0000         +0.0062        -0.0068
pile-up   slow    0.0000         0.0000         +0.0087        -0.0076
pile-up   typ     0.0000         0.0000         +0.0086        -0.0092
pile-up   fast    0.0000         0.0000         +0.0103        -0.0117
========= ======= ============== ============== ============== ==============

Five pass, on 1,098 port slacks each. The pile-up revision fails at the fast
corner on five checks of ``jet_data[2]``, ``jet_data[5]`` and ``jet_data[7]``::

    jet_data[2]: setup slack 2.7817 flat, 2.7920 from the view (+0.0103)
    jet_data[2]: hold slack 0.3944 flat, 0.3828 from the view (-0.0117)
    FAIL: 5 port slacks differ or lie outside 0.01 ns

Each of these outputs is driven by a buffer through a long net to its pin,
0.197 pF with the 0.02 pF budget load, 0.15 ns of wire delay. The view holds
that wire inside its clock-to-output table, so its pin shows about 0.18 pF and
the lookup falls between the table's points at 0.130 and 0.216 pF. The timer
interpolates there linearly, and the real delay bends: ``jet_data[2]`` rises
at 1.4058 ns in the view and at 1.4162 ns flat, and falls at 1.3837 ns against
1.3953 ns. The view is thus up to 10.3 ps optimistic in setup and 11.7 ps
pessimistic in hold on these pins. The miss stays listed among the open items of the README, and the tolerance
is not widened.

Under the hand-off constraints, reported and not judged (inputs, range of
view minus flat):

========= ======= ======================== ==============================
revision  corner  budgets' driver, nominal budgets' driver and derates
========= ======= ======================== ==============================
base      slow    -0.165 to +0.163         -0.025 to +0.299
base      typ     -0.120 to +0.103         -0.030 to +0.193
base      fast    -0.071 to +0.060         -0.008 to +0.123
pile-up   slow    -0.142 to +0.140         -0.002 to +0.278
pile-up   typ     -0.103 to +0.088         -0.012 to +0.178
pile-up   fast    -0.063 to +0.053         -0.001 to +0.114
========= ======= ======================== ==============================

The outputs stay within 9 ps in both, but for the pile-up fast corner's
``jet_data`` pins above. The largest differences are on the
tower inputs with the longest nets (``tower_data[291]``, ``tower_data[300]``,
``tower_data[262]``), where the chip's driver sees the pin's whole wire as one
lumped load. The derates add the block's own OCV, about 5% of the clock's
insertion delay and of the path to the first register, which the view does
not hold.

The view's clock tree path arcs give the insertion delay of the base, rise,
in ns:

========= ============== ============== ============== ==============
corner    core_clk min   core_clk max   axi_clk min    axi_clk max
========= ============== ============== ============== ==============
slow      1.512          2.440          2.114          2.123
typ       0.960          1.602          1.321          1.329
fast      0.647          1.108          0.895          0.903
========= ============== ============== ============== ==============

The minimum of ``core_clk`` is that of the SRAM clock pins, which the tree
clocks early.

Failing input
-------------

A copy of the base's slow view with the setup constraint of ``tower_valid``
raised by 0.05 ns failed as it must::

    input setup: view minus flat from -0.0500 ns (tower_valid) to +0.0000 ns (s_axi_wdata[6])
    tower_valid: setup slack 2.0599 flat, 2.0099 from the view (-0.0500)
    FAIL: 1 port slacks differ or lie outside 0.01 ns

Open
----

The pile-up revision's fast view misses the tolerance by 1.7 ps on three
``jet_data`` outputs, so ``make check-liberty REVISION=pileup`` fails. A
buffer nearer the pin, or a view whose load table has points between 0.130 and
0.216 pF, would remove it. Neither was tried.

A chip that closes its paths into the block on the views alone is optimistic
at the inputs by up to the figures of the second table, 0.30 ns of hold at the
slow corner and 0.12 ns at the fast corner. The integration notes make the
hand-off constraints' budgets the contract at the inputs for that reason.
Views whose checks vary with the input slew, and that carry the block's own
OCV, would close the gap, and were not tried. The ``shift`` mode has no view.
