Integration notes
=================

``jfr_slice`` is a hard block of 2815.20 um by 2018.52 um in IHP SG13G2, the
long side east-west. The chip carries two of them. It uses Metal1 to Metal5
and TopMetal1, and TopMetal2 over the block belongs to the chip. Both
revisions, the base and the pile-up revision, have the same outline, pins,
SRAM placement and power grid, so either can be dropped into the same place
in the chip. The ports, registers and their behaviour are specified in the
Jet finder and readout slice interface, and the layout in the Jet finder and
readout slice plan.

The slice is built with 5 eta rows (``ETA_ROWS`` = 5), so it covers 5 eta by
16 phi towers and takes a frame of 7 by 18 towers as four 320-bit words per
BC. The outline was fixed at RTL freeze from the synthesized areas of both
revisions. Figures named after ``release-1.0`` are those of the released
layouts, and every other figure names the run that measured it.

Release 1.1
-----------

Release 1.1 adds a counter clear to both revisions, made as an ECO on the
routed layouts of release 1.0. The layouts, the pins, the pin order, the
outline, the power grid and every cell of release 1.0 stay where they were,
so the block drops into the chip in the same place. What changes for the chip
is listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change in release 1.1
   * - ``COMMAND`` register
     - New, write-only, at 0x014. Writing 0x1 clears the event number,
       ``DROPPED_ACCEPTS``, ``DROPPED_BCS`` and the header's drop count at a
       defined port cycle, without a core reset. It reads 0 with OKAY. The
       range 0x018 to 0x01C stays unmapped.
   * - ``ID``
     - Bits [15:12] read 1: 0x4A461105 (base) and 0x4A461205 (pile-up)
       against 0x4A460105 and 0x4A460205 in release 1.0.
   * - Run control
     - The slices' clears execute in different cycles, so run control must
       hold ``l1_accept`` off from before the first clear until the last
       slice has answered, to keep event numbers equal across slices.
   * - Scan chains
     - Three scan flip-flops are added, each in a chain of its own clock
       beside the nearest register of that chain: one in chain 15
       (``axi_clk``) and two in one ``core_clk`` chain. The new chain order
       is in the hand-off's ``jfr_slice.chains``.
   * - Views
     - New GDS, LEF, Liberty, netlist, SPEF, SDC and chain files in
       ``build/handoff/base-eco`` and ``build/handoff/pileup-eco``. The LEF
       and the pin order equal release 1.0's.
   * - Timing and power
     - In ``func`` mode the slacks are within 2 ps of release 1.0's and the
       power within 0.2 mW. In ``shift`` mode the setup slack at the slow
       corner falls to +2.188 ns (base) and +2.047 ns (pile-up), against
       +2.877 ns and +2.217 ns, on paths from ``core_reset_n`` through the
       clear's gates. The figures are in the README.

Release 1.2
-----------

Release 1.2 adds spare cells to both layouts of release 1.1, so that the chip
can still make a logic change in the metal layers alone once its base masks
are made. The spares are placed and tied off by an ECO on the routed layouts
of release 1.1. The RTL, the testbench and every released cell and pin stay
as they were. The revisions are named ``base-spare`` and
``pileup-spare``, and the grid, the contents of a cluster and the reach of
each spare kind are given in the plan's section Spare cells.

Release 1.2 is the layout for the base masks, and it replaces release 1.1
there. Release 1.1 has no spares, so a later metal-only change wired to a
spare would connect to nothing in its base layers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Release 1.2 against release 1.1
   * - Pins, outline, power grid
     - Unchanged. The pin order file is the same, and the hand-off holds the
       LEF abstract to release 1.1's.
   * - Registers and function
     - Unchanged. ``ID`` reads as in release 1.1, so software cannot tell the
       two releases apart.
   * - Scan chains
     - Unchanged. The spare flip-flops are in no chain, and the hand-off's
       ``jfr_slice.chains`` is release 1.1's.
   * - Timing
     - The spares connect only to their own tie cells, so no released net
       gains a pin and the clock trees are release 1.1's. A delay can differ
       only on a released net whose wires the router moved to reach a spare.
       The views are written from the release 1.2 layout and its own
       sign-off parasitics.
   * - Power
     - The spares never switch and add leakage only.
   * - Views
     - ``build/handoff/base-spare`` and ``build/handoff/pileup-spare``, which
       also hold the spare list ``jfr_slice.spares``.

Spare list
~~~~~~~~~~

``jfr_slice.spares`` lists every spare by cluster, with its instance name,
master and location, and the tie nets of each cluster. Instances are named
``spare_<row>_<column>_<kind>_<n>`` and tie nets
``spare_<row>_<column>_low_<n>`` and ``spare_<row>_<column>_high_0``. Every
spare input is on a tie net of its own cluster, and every output is open.
Each cluster holds small gates, one ``sg13g2_buf_8`` (the leaf master of the
clock trees) and two scan flip-flops (``sg13g2_sdfrbpq_1``), whose clock,
data and scan enable are tied low and whose reset is tied inactive.

Using a spare
~~~~~~~~~~~~~

A change through a spare gate is made in metal as follows:

1. Take the nearest cluster that has a free spare of the kind needed.
2. Cut each input that the change uses from its tie net and wire it to the
   logic. Inputs left unused stay tied.
3. Connect the output to the pins that it must drive.

A spare flip-flop is wired in the same way and needs a clock as well. No
leaf of the clock trees can take another sink, since each already drives
eight, the kit's fanout limit, so the cluster's ``sg13g2_buf_8`` is made a
new leaf instead. Its input is cut from the tie net and joined to an ungated
parent net of the flip-flop's clock that has room for one more sink, and its
output drives the flip-flop's clock pin. A parent net behind a clock gate must not be used, because the gate can
be closed in the cycle in which the flip-flop must capture. Such a net lies
within 220 um of most clusters, but 33 clusters of ``base-spare`` and 20 of
``pileup-spare`` are up to 544 um from the nearest pin of one, and there the
leg to the new leaf is longer (the layout check's open item
``layout_spare_clock``). The reset pin
moves to the reset net of its clock domain if the new register needs a
reset. SCD and SCE are linked into the nearest chain of the same clock domain
between two flip-flops, so that full scan holds, and the chain file then
changes with that chain's length.

In those clusters a change in metal clocks a spare flip-flop in one of two
ways. ``scripts/spare_clock_legs.py`` measured both on the final layouts of
the release 1.2 run (runs/release-1.2.rst), in x plus y from the spare
buffer's centre, which is the routed length of a leg without detour; the
capacitances are at the slow corner with 0.194 fF/um, as in the plan's
section Spare cells.

1. A longer leg: the cluster's own ``sg13g2_buf_8`` taps the routed wire of
   the nearest ungated net with room, which often passes much nearer than
   its pins. Measured to the routed wires, 14 clusters of ``base-spare`` and
   11 of ``pileup-spare`` stay beyond 220 um. The longest leg is 508.0 um,
   about 98.6 fF on the parent net (``base-spare`` cluster 2_5, to
   ``sram_clock_buffer_2_4_net``), and 390.7 um, about 75.8 fF, in
   ``pileup-spare`` (cluster 2_14).
2. A lent buffer: the ``sg13g2_buf_8`` of the nearest cluster that lies
   within 220 um of such a wire becomes the new leaf and drives a leg to the
   far cluster's flip-flop, so that the parent net carries only the short
   tap. The longest such leg is 376.7 um, about 73.1 fF on the buffer's
   output (``base-spare`` cluster 2_5 from cluster 2_3, whose tap is
   158.6 um), and 270.6 um, about 52.5 fF, in ``pileup-spare`` (cluster 0_0
   from cluster 0_1). The lending cluster then has no spare buffer of its
   own left.

Neither way has been timed: the change's own sign-off must show the clock
slew, the parent net's load and the skew that the longer leg brings.

The ``[frozen]`` table of such a change starts from the release 1.2 layout
and finds the spares by the pattern ``spare_*``, for example to let a spare
flip-flop join the clock tree.

Release 1.3
-----------

Release 1.3 is the layout for the metal masks over release 1.2's base
masks. ``DROPPED_BCS`` saturates at 0xFFFF until a core reset or a counter
clear, and ``ID`` reads 0x4A463105 (base) or 0x4A463205 (pile-up), so run
control can tell the saturating count from the wrapping one by the release
field. The revisions are named ``base-metal`` and ``pileup-metal``.

The change was made on the release 1.2 final routed layouts with 18 spare
gates of each layout and the existing nets, as the plan's section Metal-only
change (release 1.3) describes. Every cell, filler and pin, the clock tree,
the scan chains and the wiring on Via4 and above are those of release 1.2,
and the LEF abstract is release 1.2's. Only Metal1 to Metal4 and Via1 to
Via3 differ, in the 48 nets of each layout that the change routes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Release 1.3 against release 1.2
   * - Pins, outline, power grid, abstract
     - Unchanged.
   * - Registers and function
     - ``DROPPED_BCS`` saturates, and ``ID`` reads release 3. Nothing else
       changes.
   * - Scan chains, clock tree
     - Unchanged. The change adds no register.
   * - Spares
     - 18 of the 1,476 spare gates of each layout (inverters and two-input
       gates, 12 a cluster) are used, in the three clusters next to the
       count. The
       hand-off's spare list marks them with their nets. The free spares of a
       kind that the change took now reach up to 368.2 um (base) and
       314.6 um (pile-up) from a cell, against about 215 um in release 1.2.

Release 1.3.1
-------------

Release 1.3.1 changes no layout. Its layouts are release 1.3's, and its
hand-off differs only in the views' sources and checks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Release 1.3.1 against release 1.3
   * - GDS
     - The same shapes on every layer. The library and structure dates are
       zero, so that a rebuild is byte for byte equal. The SRAM cells are
       the flow platform's copy of the SRAM GDS, which differs from the
       kit's own only on the boundary marker layer 189/4.
   * - Liberty views
     - Written and checked with the Liberty list that sign-off timed the
       layout with, taken from its run folder: the flow platform's
       standard-cell Liberty (revision 0.1.3) and sign-off's copy of the
       SRAM Liberty, which is the kit's own file.
   * - LEF abstract, netlist, SPEF, SDC, pins, chains, spares
     - As in release 1.3.

The kit's own standard-cell Liberty (revision 0.1.4) times the block
slower than the platform's copy that the flow and sign-off read, by about
50 ps on a typical path at the slow corner and up to 0.32 ns on the window
sums. A chip that times the block's netlist and SPEF flat on the kit's own
cell Liberty sees a setup miss of 0.184 ns at the slow corner in the pile-up
revision and hold slacks of +0.005 ns (base) and +0.008 ns (pile-up) at the
fast corner (``runs/views-01-kit-and-platform.rst``). The views, like
sign-off, assume the platform's copy, and a chip signed off on the kit's own
cell Liberty must time the block on the same files as its sign-off.

Pins
----

Towers enter on the west edge, jets and readout leave on the east edge, and
the AXI4-Lite slave, ``l1_accept``, ``bc_reset``, both clocks and both resets
are in a corridor of the north edge. The scan ports are in the matching
corridor of the south edge. Each pin is 0.2 um wide and reaches 0.8 um into
the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
     - Mean pitch (um)
   * - west
     - 322 (``tower_*``)
     - Metal3
     - y 369.18 to 1649.34
     - 3.99
   * - east
     - 109 (``readout_*``, ``jet_*``)
     - Metal3
     - y 372.96 to 1645.56
     - 11.78
   * - north
     - 112 (``s_axi_*``, clocks, resets, ``l1_accept``, ``bc_reset``)
     - Metal2
     - x 1810.56 to 2009.28
     - 1.79
   * - south
     - 34 (``scan_enable``, ``test_mode``, ``scan_in``, ``scan_out``)
     - Metal2
     - x 1812.48 to 2007.36
     - 5.90

The pin order is committed as ``doc/jfr_slice.pins``. After a first line
that names its generator, it holds one line per signal pin with the port
name, side, layer and the pin's centre on the die edge in um (x and y), in
the order of each side. The file is the same for both revisions and is
delivered with the views. It is kept in step with the layout as follows:

* ``make pin-order`` copies the file that the floorplan step writes over
  the committed one, and fails when the content changed, so that a change of
  pins is reviewed and committed before it is used.
* ``make check-pins`` holds the final DEF of one revision to the committed
  file. Every signal pin must be listed, on its side, layer and point, and
  the lines of each side must follow the pins' positions.
* ``make check-pins-revisions`` holds the final DEF of every revision and
  release to the file and to the base's (names, order, layers, shapes and
  die area). ``make signoff`` runs it last, and the hand-off copies the file
  only after the check of that revision's DEF has passed.

The pile-up revision's sign-off also holds its pins, pin order and outline
to the base's routed layout.

Every input is registered at its edge of the die, and every output comes
from a register, apart from ``readout_ready``, ``s_axi_bready`` and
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
     - 30% of the period, 12 ns in ``shift`` and 1.872 ns in ``func``

Budgets count from the mean clock arrival at the block's registers. Inputs
are driven by ``sg13g2_buf_2`` and outputs load 20 fF in the constraints.

Clocks
------

``core_clk`` (160.32 MHz, 6.237 ns, four times the bunch clock) and
``axi_clk`` (80.16 MHz) both come from the chip's clock recovery. The period
of ``axi_clk`` must be exactly two ``core_clk`` periods (12.474 ns in the
constraints), with its rising edges aligned to every second rising edge of
``core_clk`` at the block's pins. The constraints time the paths between the
domains as related clocks and there is no synchronizer between them, so the
two clocks must come from one source. Jitter and the chip's skew between the
two pins are covered by the 190 ps setup and 50 ps hold uncertainty of the
constraints, and any larger skew must be added to the uncertainty.

The block balances its two clocks itself. The ``axi_clk`` tree is delayed
at its root by a chain of buffers until its mean insertion delay reaches
that of ``core_clk``, so the chip must deliver both clocks to the pins with
the same delay. The twelve SRAM clock pins are clocked ahead of the
registers on purpose (0.37 to 0.72 ns at the slow corner in route-05 and
route-06) and are not part of the register figures below.

The chip balances its own clock tree against the insertion delay below. It
is measured by ``make clock-report`` on the final layout with sign-off's
extraction, from the clock pin to the register clock pins, as the mean of
the early and late arrival of each register. The Liberty views carry the
minimum and maximum of each clock at the slow, typical and fast corners as
clock tree path arcs.

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - ``core_clk`` mean (ns)
     - ``core_clk`` min to max (ns)
     - ``axi_clk`` mean (ns)
     - SRAM clock pins (ns)
   * - base, slow
     - 2.269
     - 2.152 to 2.413
     - 2.176
     - 1.528 to 1.919
   * - base, fast
     - 0.983
     - 0.912 to 1.041
     - 0.918
     - 0.647 to 0.832
   * - pile-up, slow
     - 2.287
     - 2.173 to 2.409
     - 2.169
     - 1.507 to 1.892
   * - pile-up, fast
     - 1.007
     - 0.935 to 1.073
     - 0.913
     - 0.652 to 0.838

All figures are from ``release-1.0``. The two revisions have trees of their
own, so a chip that takes either revision must balance to that revision's
figures.

Resets
------

``core_reset_n`` and ``axi_reset_n`` are asynchronous and active low, and
each is synchronized inside the block. ``core_reset_n`` must be low for at
least 4 ``core_clk`` cycles and ``axi_reset_n`` for at least 4 ``axi_clk``
cycles, with the clocks running. The two resets need no order and can be
released in either order. A practical sequence is:

1. Hold both resets low with both clocks running.
2. Release ``axi_reset_n`` and write the configuration over AXI4-Lite.
3. Release ``core_reset_n``. The core loads the configuration in every cycle
   until the first ``tower_first`` starts its slots.
4. Start the tower stream, then the accepts.

The first input cycle after a release and the behaviour of a reset of one
domain alone are given in the interface specification (Clocks and resets,
Minimum reset length, Core reset alone and AXI reset alone).

In the ``shift`` mode ``test_mode`` passes both reset pins straight to the
clear of every register through buffer trees of their own. That path is
bounded to one ``core_clk`` period (6.237 ns) from the pin, and the tester
must hold both resets inactive while it shifts.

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
     - ``core_clk`` 6.237 ns, ``axi_clk`` 12.474 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)

Scan capture runs at functional timing and is covered by ``func``. The
constraints of both modes apply 5% OCV, 190 ps setup and 50 ps hold
uncertainty. The two SRAM read paths of two cycles and the bounded reset
paths are the only exceptions, and each has its reason in the constraint
file.

Scan chains
-----------

Every flip-flop is a scan flip-flop in one of 16 chains. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 are clocked by
``core_clk`` and chain 15 by ``axi_clk``. The shift constraints and the scan
shift check run both clocks together at 40 ns, with ``scan_enable`` and
``test_mode`` high.
The SRAMs are in no chain. Clock gates pass the clock while ``scan_enable``
is high, so every flip-flop shifts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Base
     - Pile-up
   * - 0, 3, 6, 9, 12
     - ``core_clk``
     - 1,623
     - 1,646
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13
     - ``core_clk``
     - 1,624
     - 1,646
   * - 14
     - ``core_clk``
     - 1,624
     - 1,647
   * - 15
     - ``axi_clk``
     - 251
     - 252
   * - all
     -
     - 24,606
     - 24,943

The base lengths were shifted through on the routed layout of route-05
(runs/route-05-scan-and-clocks.rst) and the pile-up lengths on that of
route-06 (runs/pileup-function.rst). The lengths follow from the flip-flop
count of each netlist, cut into 15 strips of equal count, and do not change
with placement. The order of the flip-flops in each chain is written by the
stitching step to ``build/flow/REVISION/jfr_slice.chains``, one line per
flip-flop with its chain, position, clock and instance name, and
``make scan-shift`` shifts a pattern through every chain of the final
netlist against that list.

Latency and throughput
----------------------

The testbench's workload run reports the jet latency (from the last tower
word of a BC to the first jet word) and the mean interval between fragment
ends while accepts are queued with suppression off. Sign-off judges both
against the specification's limits of 14 cycles and 160 cycles.

.. list-table::
   :header-rows: 1

   * - Revision
     - Jet latency
     - Fragment interval
     - Run
   * - base
     - 11 cycles
     - 59 cycles
     - signoff-01, the workload on the RTL (runs/signoff-01.rst)
   * - pile-up
     - 11 cycles
     - 59 cycles
     - pileup-function, on the RTL and on the synthesized and routed
       netlists (runs/pileup-function.rst)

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
     - the committed pin order file, the same for every revision
   * - Scan chains
     - the chain file, one line per flip-flop in shift order
   * - Spare list
     - release 1.2 only, every spare cell by cluster with its master,
       location and tie nets

Hand-off views
--------------

``make handoff`` writes the views of the current release's two layouts
(``base-metal`` and ``pileup-metal``) into ``build/handoff/REVISION``, and
``make handoff-all`` those of all eight routed layouts, four at a time.
``make handoff-revision REVISION=pileup`` (or another layout) builds one.
Each view is written and checked in ``build/handoff/REVISION-work`` and
copied into the hand-off folder only once its check has passed, the Liberty
views are checked against flat timing (``make check-liberty``), and the
folder closes with a SHA256SUMS file. The parasitics and the Liberty list of
each corner come from the layout's sign-off folder ``build/signoff/REVISION``,
which ``make signoff-all`` fills for every layout and ``make signoff`` for the
current release, or from the folder named by ``SIGNOFF_DIR``. A missing file
stops the hand-off, and no other extraction or library stands in.

.. list-table::
   :header-rows: 1

   * - File
     - Source
     - Check
   * - ``jfr_slice.gds``
     - the flow's final GDS
     - sign-off's DRC (the kit's main rules) and LVS; the kit's extra rules
       once, on the release 1.1 layouts (runs/drc-01-extra-rules.rst)
   * - ``jfr_slice.lef``
     - abstract of the final DEF
     - pins (name, direction, use, layer, shape), size and obstructions
       against the final DEF
   * - ``jfr_slice.v``
     - the flow's final netlist
     - sign-off's equivalence check
   * - ``jfr_slice_slow.spef``, ``_typ``, ``_fast``
     - sign-off's extraction, with the capacitance scaled by 1.12 at slow
       and 0.88 at fast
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
     - against the revision's final DEF
   * - ``jfr_slice.chains``
     - the chain file of the layout (the counter clear's in release 1.1,
       kept in release 1.2)
     - the scan shift check and the layout check's scan trace in
       ``make signoff``
   * - ``jfr_slice.spares``
     - the final layout of a release 1.2 revision
     - the layout check's spare items on the same layout

The GDS has filler cells in every free row site but no metal, poly or
diffusion fill, and its density was not checked. The chip fills over and
around the block and runs the kit's density rules on the whole die.

The SDC files load no other file. The port budgets refer to a register clock
pin near the mean clock arrival at the slow corner (``-reference_pin``), so
the chip must time the block flat, netlist and SPEF, to use them as they
stand.

Timing views
~~~~~~~~~~~~

A Liberty view describes the block as one cell with setup and hold checks at
its inputs, clock-to-output arcs at its outputs, and the minimum and maximum
insertion delay of each clock as clock tree path arcs. The views are written
from the ``func`` constraints without ``set_driving_cell``, so the chip's own
driver is not timed twice, and with the slew that the budgets' driver
(``sg13g2_buf_2``) gives each input at that corner, because the checks in the
view do not vary with the input slew.

The views are nominal and leave OCV to the chip. The timer leaves every
derate out of the arcs that it writes, so the chip's 5% derate applies to the
clock-to-output arcs as it does to any cell, while the input checks carry no
OCV of the paths inside the block. The checks are scalar, and the chip's
driver sees each input pin as one lumped load, which is close for short
input nets and not for the long tower inputs.

``make check-liberty`` (per revision, and in every hand-off) times each
corner's view in a wrapper and the block flat under the constraints that the
view was written with, and every port's setup and hold slack must agree
within 10 ps. Every session reads the Liberty list that sign-off timed the
layout with at that corner, and fails where it read another. The view is
also timed under each mode's hand-off constraints with their derates and
held to the port slacks of sign-off's own report at each corner and mode.
Since the view is nominal, its input checks read higher there by up to the
derate's share of the port's data delay and register clock arrival inside
the block, which ``scripts/compare_signoff_ports.py`` derives for each port
and prints with the result; the clock-to-output arcs take the chip's derate
and must agree within the 10 ps and the budgets' driver term. Five of the
six views pass. The pile-up revision's fast view misses by up to 1.7 ps on
``jet_data[2]``, ``jet_data[5]`` and ``jet_data[7]``, whose long output nets
fall between two load points of the view's table, and the tolerance was not
widened. The same comparison under the hand-off constraints is reported and
not judged. The figures below are from runs/handoff-02-liberty.rst, on the
layouts of route-05 and route-06.

.. list-table::
   :header-rows: 1

   * - Timing of the view against flat timing
     - Slow
     - Fast
   * - as written, no driver, nominal (the check)
     - within 9 ps
     - within 7 ps (pile-up revision 12 ps, the listed miss)
   * - budgets' driver at the chip, nominal, inputs
     - -0.165 to +0.163 ns
     - -0.071 to +0.060 ns
   * - budgets' driver and 5% derate at the chip, inputs
     - -0.025 to +0.299 ns
     - -0.008 to +0.123 ns
   * - either, outputs
     - within 9 ps
     - within 7 ps (pile-up revision 12 ps)

A positive figure is slack that the view shows and flat timing does not. The
input rows are the base's, and the pile-up revision's lie within 0.03 ns of
them. The port budgets of the SDC are therefore the contract at the inputs,
and a chip that closes its paths into the block on the view alone must hold
the figures above as extra setup and hold margin. The ``shift`` mode has no
view.

Supply
------

The supply pins are the vertical TopMetal1 straps, 5.0 um wide over the full
height of the core (y 11.12 to 2007.40 um). There are 28 ``VDD`` straps
centred at x = 35.28 + 100.8 k um (k = 0 to 27) and 27 ``VSS`` straps at
x = 85.68 + 100.8 k um (k = 0 to 26). The chip feeds them from its own
TopMetal2 through TopVia2. Nothing of the block lies on TopMetal2, and the
chip may route over the whole block on it.

The block's IR drop was measured with the following feed, which the chip
must meet or exceed:

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal2 rails, east-west, at y (um)
     - Straps that each rail must join through TopVia2, at x (um)
   * - ``VDD``
     - 200, 600, 1000, 1400, 1800
     - 35.28 + 201.6 j (j = 0 to 13)
   * - ``VSS``
     - 400, 800, 1200, 1600
     - 85.68 + 201.6 j (j = 0 to 13)

The rails alternate between the nets 200 um apart, so each net has a rail
every 400 um, and each rail meets every second strap of its net. A feed with
more rails or more vias only lowers the block's drop. Any other feed must be
judged again with sign-off's IR check and its feed points.

Sign-off holds the block alone to the specification's 3% static drop per
rail. The block's share is its measured drop with this feed, and the chip's
own drop from its supply to the TopMetal2 rails must fit in 3% less that
share.

.. list-table::
   :header-rows: 1

   * - Revision
     - Static drop, worse rail
     - Run
   * - base
     - 1.97 mV (0.16%)
     - release-1.0
   * - pile-up
     - 1.86 mV (0.16%)
     - release-1.0

Power
-----

Sign-off measures power at the typical corner (1.2 V, 25 C) on the final
netlist with the activity of the testbench's workload run, which keeps the
tower stream running and sends accepts in bursts at one per 160 cycles on
average.

.. list-table::
   :header-rows: 1

   * - Revision
     - Total
     - SRAMs (mW)
     - Clock trees (mW)
     - Flip-flops (mW)
     - Other logic (mW)
   * - base
     - 111.4 mW
     - 30.7
     - 20.0
     - 44.6
     - 16.0
   * - pile-up
     - 116.8 mW
     - 30.7
     - 21.1
     - 45.2
     - 19.7

All figures are from ``release-1.0``. In the first sign-off of the base
(runs/signoff-01.rst) most of the power was in the standard cells. It
measured 107.0 mW, of which 30.7 mW in the twelve SRAMs, 44.5 mW in the
flip-flops, 16.6 mW in the clock trees and 15.2 mW in the other logic.
