Integration notes
=================

``jfr_slice`` is a hard block of 2815.20 um by 2018.52 um in IHP SG13G2, the
long side east-west. The chip carries two of them. It uses Metal1 to Metal5
and TopMetal1, and TopMetal2 over the block belongs to the chip. Both
revisions, the base and the pile-up revision, have the same outline, pins,
SRAM placement and power grid, so either can be dropped into the same place
in the chip. The ports, registers and their behaviour are specified in the
slice interface specification, and the layout in the implementation plan.

The slice is built with 5 eta rows (``ETA_ROWS`` = 5), so it covers 5 eta by
16 phi towers and takes a frame of 7 by 18 towers as four 320-bit words per
BC. The outline was fixed at RTL freeze from the synthesized areas of both
revisions. The power figures below are planning estimates until the
sign-off run measures them.

Pins
----

Towers enter on the west edge, jets and readout leave on the east edge, and
the AXI4-Lite slave, ``l1_accept``, ``bc_reset``, both clocks and both resets
are in a corridor of the north edge. The scan ports are in the matching
corridor of the south edge. West and east pins are on Metal3, north and south
pins on Metal2.

The floorplan step of the flow writes the pin order file, one line per pin
with its side, layer and position in um. The file is delivered with the views
and is the same for both revisions, which the pile-up revision's sign-off
checks. Every input is registered at its edge of the die, and every output
comes from a register, apart from ``readout_ready``, ``s_axi_bready`` and
``s_axi_rready``, which drive the hold enable of their output registers
directly. The port budgets that the chip must meet are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``tower_*``
     - 2.5 ns input delay on ``core_clk``
   * - ``jet_*``, ``readout_valid``, ``readout_last``, ``readout_data``
     - 2.8 ns output delay on ``core_clk``
   * - ``readout_ready``
     - 2.8 ns input delay on ``core_clk``
   * - ``l1_accept``, ``bc_reset``
     - 3.1 ns input delay on ``core_clk``
   * - ``s_axi_*``
     - 6.2 ns each way on ``axi_clk``
   * - ``scan_in``, ``scan_out``
     - 30% of the 40 ns shift period

Budgets count from the mean clock arrival at the block's port registers. The
hand-off reports the insertion delay of each clock so that the chip can place
its launch and capture edges.

Clocks
------

``core_clk`` (160.32 MHz, four times the bunch clock) and ``axi_clk``
(80.16 MHz) both come from the chip's clock recovery. ``axi_clk`` must be
synchronous to ``core_clk``, with its rising edges on every second rising edge
of ``core_clk`` at the block's pins. The block's constraints time the paths
between the domains as related clocks and there is no synchronizer between
them, so the two clocks must come from one source with their edges aligned at
the pins. The block builds its ``axi_clk`` tree to the insertion delay of its
``core_clk`` tree. Jitter and the chip's skew between the two pins are
covered by the 190 ps setup and 50 ps hold uncertainty of the constraints, and
any larger skew must be added to the uncertainty.

Resets
------

``core_reset_n`` and ``axi_reset_n`` are asynchronous and active low, and each
is synchronized inside the block. ``core_reset_n`` must be low for at least 4
``core_clk`` cycles and ``axi_reset_n`` for at least 4 ``axi_clk`` cycles,
with the clocks running. The two resets need no order and can be released in
either order. A practical sequence is:

1. Hold both resets low with both clocks running.
2. Release ``axi_reset_n`` and write the configuration over AXI4-Lite.
3. Release ``core_reset_n``. The core loads the configuration in every cycle
   until the first ``tower_first`` starts its slots.
4. Start the tower stream, then the accepts.

Inputs are taken from the third ``core_clk`` edge after ``core_reset_n`` is
sampled high. A reset of one domain alone leaves the other running, as the
interface specification describes.

Constraint modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_enable``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 6.237 ns, ``axi_clk`` twice that
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)

Scan capture runs at functional timing and is covered by ``func``. In
``shift`` the reset pins reach the registers directly. The constraints of
both modes apply 5% OCV, 190 ps setup and 50 ps hold uncertainty. The two SRAM
read paths of two cycles and the bounded reset paths are the only exceptions,
and each has its reason in the constraint file. The 16 scan chains are chains
0 to 14 on ``core_clk`` and chain 15 on ``axi_clk``.

Deliverables
------------

For each revision the Makefile builds the following from a clean checkout:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the signed-off layout with the SRAM layouts merged, TopMetal1 supply
       pins
   * - LEF
     - abstract with the outline, every signal pin as placed, supply pins
       ``VDD`` and ``VSS`` on the TopMetal1 straps, obstructions on Metal1 to
       TopMetal1
   * - Liberty
     - timing views of the ``func`` mode at the slow, typical and fast
       corners, with port arcs and the insertion delay of both clocks
   * - Netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - sign-off's parasitics at each corner
   * - SDC
     - the ``func`` and ``shift`` constraints with every number resolved
   * - Pin order
     - the committed pin order file, the same for both revisions
   * - Jet latency
     - the measured latency from the last tower word to the first jet word
       (11 cycles in both revisions)

Hand-off views
--------------

``make handoff REVISION=base`` (or ``pileup``) writes the views of the routed
layout into ``build/handoff/REVISION``. Each view is written and checked in
``build/handoff/REVISION-work`` and copied into the hand-off folder only once
its check has passed, and the folder closes with a SHA256SUMS file. The
parasitics come from the revision's sign-off folder ``build/signoff/REVISION``,
which ``make signoff`` fills, or from the folder named by ``SIGNOFF_DIR``. A
missing file stops the hand-off.

.. list-table::
   :header-rows: 1

   * - File
     - Source
     - Check
   * - ``jfr_slice.gds``
     - the flow's 6_final.gds
     - sign-off's DRC and LVS
   * - ``jfr_slice.lef``
     - abstract of the final DEF
     - pins (name, direction, use, layer, shape), size and obstructions
       against the final DEF
   * - ``jfr_slice.v``
     - the flow's 6_final.v
     - sign-off's equivalence check
   * - ``jfr_slice_slow.spef``, ``_typ``, ``_fast``
     - sign-off's extraction: maximum RC at slow, minimum RC at fast
     - none beyond sign-off
   * - ``jfr_slice_slow.lib``, ``_typ``, ``_fast``
     - the final DEF with that corner's SPEF, one corner a session
     - port slacks against flat timing (below)
   * - ``jfr_slice_func.sdc``, ``jfr_slice_shift.sdc``
     - the constraints read on the final DEF with the slow SPEF and written
       back by the timer
     - read alone on ``jfr_slice.v`` with no warning
   * - ``jfr_slice.pins``
     - ``doc/jfr_slice.pins``
     - against each revision's final DEF

The SDC files load no other file. The port budgets refer to a register clock
pin near the mean clock arrival at the slow corner (``-reference_pin``), so
the chip must time the block flat, netlist and SPEF, to use them as they
stand. ``make pin-order`` rewrites ``doc/jfr_slice.pins`` from the floorplan
and fails when it changes. ``make check-pins`` holds the final DEF of one
revision to it, and ``make check-pins-revisions`` holds both final DEFs to it
and to each other.

Timing views
~~~~~~~~~~~~

A Liberty view describes the block as one cell with setup and hold checks at
its inputs, clock-to-output arcs at its outputs, and the minimum and maximum
insertion delay of each clock as clock tree path arcs. The views are written
from the ``func`` constraints without ``set_driving_cell``, so the chip's own
driver is not timed twice, and with the slew that the budgets' driver
(``sg13g2_buf_2``) gives each input at that corner, because the checks in the
view do not vary with the input slew.

The views are nominal. The timer leaves every derate out of the arcs that it
writes, so the chip's 5% derate applies to the clock-to-output arcs as it does
to any cell, while the input checks carry no OCV of the paths inside the
block. The checks are scalar, and the chip's driver sees each input pin as
one lumped load, which is close for short input nets and not for the long
tower inputs. Both effects were measured on the base (runs/handoff-02-liberty.rst):

.. list-table::
   :header-rows: 1

   * - Timing of the view against flat timing
     - Slow
     - Fast
   * - as written, no driver, nominal (the check, tolerance 10 ps)
     - within 7 ps
     - within 7 ps (pile-up revision 12 ps, a listed miss)
   * - budgets' driver at the chip, nominal, inputs
     - -0.165 to +0.163 ns
     - -0.071 to +0.060 ns
   * - budgets' driver and 5% derate at the chip, inputs
     - -0.025 to +0.299 ns
     - -0.008 to +0.123 ns
   * - either, outputs
     - within 8 ps
     - within 7 ps

A positive figure is slack that the view shows and flat timing does not. The
pile-up revision gives figures within 0.03 ns of these. The
port budgets of the SDC are therefore the contract at the inputs, and a chip
that closes its paths into the block on the view alone must hold the figures
above as extra setup and hold margin. ``make check-liberty`` repeats the
comparison for every corner of one revision.

Power
-----

The supply pins are the vertical TopMetal1 straps, 5.0 um wide with one strap
of each net every 100.8 um. The chip feeds them from its TopMetal2 straps
through TopVia2 where they cross. The block keeps its own static IR drop
within 3% of the supply on each rail with the feed modelled at those
crossings. The chip's own drop down to TopMetal2 adds to that and is the
chip's budget. The estimated power of the workload is about 100 mW at 1.2 V,
most of it in the SRAMs. The measured figure comes with the sign-off report.
