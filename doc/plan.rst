Jet finder and readout slice plan
=================================

``jfr_slice`` is hardened flat as one level in IHP SG13G2 and runs at
160.32 MHz. Its behaviour at the ports and registers is specified in the
slice interface specification. This plan specifies the implementation: the
units and their pipeline timing, clocks and resets, memories, sizes,
floorplan, power grid, scan and routing as built. Figures marked as estimates
rest on the typical SRAM model or on hand calculation. Measured figures name
their run, and those named after ``release-1.0`` are of the released
layouts.

Structure
---------

Towers enter on the west edge and flow east through the trigger path in the
middle of the die. ``jfr_tower_input`` registers the bus and collects the
frame. ``jfr_window_sum`` forms the 80 window sums and the partial sums of
the halo, ``jfr_local_max`` applies the seed rule and passes one candidate per
block, ``jfr_sort_top8`` keeps the top eight of 24, and
``jfr_jet_output`` sends them east. ``jfr_bc_timing`` keeps the slot phase,
the ring pointer and the BC identifier, and hands each closed slot to the
readout path together with its 126 towers. Every size follows from
``ETA_ROWS`` in the package ``jfr_pkg`` as the interface specification
derives it, and the figures here are for ``ETA_ROWS`` = 5.

The readout path stores the 80 core towers of each slot in
``jfr_latency_ring`` (ten SRAMs, 128 slots) and the jet list of each slot in
``jfr_jet_history`` (84 entries of flip-flops). ``jfr_accept_queue`` applies
the drop rules, allocates derandomizer slots and runs the copy engine, which
moves three timeslices from the ring into ``jfr_derandomizer`` (two SRAMs,
eight events). ``jfr_fragment_builder`` reads the events out, applies
suppression, appends the CRC and drives the readout port through a skid
buffer. ``jfr_registers`` holds the AXI4-Lite slave on ``axi_clk``, the
register file and the shadow registers in the core domain.

Trigger path timing
-------------------

T is the port cycle of tower word 3. Each stage below loads once per slot
behind its own clock gate, apart from the input register and the jet output
register, which load in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Unit
     - Stage
     - Registered at the end of cycle
   * - ``jfr_tower_input``
     - input register, frame buffer for words 0 to 2
     - T (word 3 stays in the input register)
   * - ``jfr_bc_timing``
     - slot close (``slot_tick``, ``frame_towers``)
     - ``slot_tick`` is high in T + 1
   * - ``jfr_window_sum``
     - 112 horizontal and 80 vertical 3-sums, halo partial sums
     - T + 1
   * - ``jfr_local_max``
     - seed test, block select, candidates
     - T + 2
   * - ``jfr_sort_top8``
     - 14 compare-exchange levels, two per stage
     - T + 3 to T + 9
   * - ``jfr_jet_output``
     - list held for the readout (``jet_list_valid``)
     - T + 9, valid in T + 10
   * - ``jfr_jet_output``
     - output register, word w
     - T + 10 + w, on the port in T + 11 + w

A compare-exchange level is about 1.75 ns at the slow corner (20-bit compare
0.96 ns, select fan-out of 40 at 0.30 ns, multiplexer 0.30 ns, xnor 0.19 ns),
so two levels fit a 6.237 ns cycle with the flip-flop overhead, 5% OCV and
190 ps uncertainty, and three do not. The sorter pads the 24 candidates with
8 zero candidates to four groups of eight, sorts each group, keeps the top eight
of each pair of groups and merges the last pair, which gives the 14 levels.
The group of zero candidates has no stage registers. The planned latency is 11
cycles against the limit of 14. In ``jfr_local_max`` each pair of neighbours
shares one strict compare, and the other side takes its complement as the
non-strict result, which halves the comparators.

Readout path timing
-------------------

An accept pulse in port cycle c is registered at the end of c, together with
the slot phase, pointer and latency of that cycle. The drop rules are decided
in c + 1, and in the same cycle the named entry of the jet history is loaded
into the 160-bit named register, with its BC identifier and valid bit. The
event record and the jet words are written into the derandomizer slot in the
cycles that follow, before the next accept can be stored.

Copies start in the cycle after ``slot_tick`` when a stored accept waits and
no copy runs. A copy reads six chunks from the ring (three timeslices, two
ring words each, oldest first), six cycles apart. A read of ring word 0 gives
640 bits (64 towers of 10 bits), which are drained into the derandomizer as
two 64-bit words a cycle in five steps, and a read of word 1 gives the 160
bits of towers 64 to 79, drained in two steps. The jet words are written in
the free cycles. One copy therefore takes 36 cycles, or 9 slots, as the
interface specifies. A chunk whose ring slot was not received is drained as
zeros.

The fragment builder reads the derandomizer only while no copy runs. It
alternates between the two SRAMs, so each SRAM is read at most every second
cycle and the builder gets one word a cycle. With suppression off it needs 43
reads (the event record, 13 words of each timeslice and 3 jet words) and sends
47 words. A timeslice takes an odd number of derandomizer words at 5 and 6
rows (13 and 15), so the next word read after its last one lies in the same
SRAM, and the builder leaves a one-cycle gap in its reads after each
timeslice. A copy and a fragment together take about 36 + 51 cycles, within
the 160 cycles allowed per accept. The CRC-32 is computed over one 64-bit word
per cycle in the builder's output stage. ``readout_ready`` drives the hold
enable of the output register directly. A skid buffer of three words sits
behind it, so the builder and its two-cycle reads work from a registered count
of free places.

Clocks
------

``core_clk`` and ``axi_clk`` enter at the north corridor. The ``core_clk``
tree is built after placement and balanced over all registers. The tree
builder takes sink clusters of eight, a skew bound of 0.15 ns and buffers of
size 8 and 16 only (``sg13g2_buf_8`` and ``sg13g2_buf_16``, with a
``sg13g2_buf_16`` at the root), and places its own repeaters. Size 4 is left
out because its branches came out up to 0.3 ns later at sign-off's extraction
than the builder foresaw. With sizes 8 and 16 alone the base tree was 0.13 to
0.15 ns earlier and 64 ps narrower at sign-off (runs/cts-06-clock-tree.rst).
With 5% OCV every nanosecond of tree that launch and capture do not share
costs about 0.1 ns of setup, so the depth of the tree counts as well as its
skew.

The SRAM clock pins are taken off the net before the tree is built and hung
on it afterwards at an earlier point. Each pin gets a ``sg13g2_buf_8`` 6 um
outside its pin edge, fed through repeaters every 250 um from the tree buffer
whose arrival lets the pin see the clock 0.6 ns before the registers' mean.
The feed is estimated at 0.13 ns a repeater and chosen again, up to three
times, where the pin misses its target by more than 0.06 ns after
legalisation. The early clock shortens the two-cycle read paths and covers
most of the SRAM input hold at the slow corner. On the routed layouts the
pins saw the clock 0.39 to 0.69 ns (base, route-05) and 0.37 to 0.72 ns
(pile-up, route-06) before the registers' mean at the slow corner.

The ``axi_clk`` tree is built by the same builder and then delayed at its
root by a chain of ``sg13g2_buf_4`` cells running south from the port, one at
a time, until its mean latency comes within 0.05 ns of that of ``core_clk``
(at most 40 cells). The configuration and status paths between the domains
are timed as related clocks with no synchronizer, so the two means must
match.

Every stage that loads once per slot sits behind its own clock gate
(``jfr_clock_gate``, cell ``sg13g2_slgcp_1``), and so does every jet history
entry. The gate enable is the load condition and its test enable is
``scan_enable``. The RTL has 103 gates: 14 on the trigger stages, 85 in the
jet history (one for each of the 84 entries and one for the named register),
three on the ring's write data, capture and hold registers, and one on the
shadow registers. The tree builder treats each gate as the root of a sub-tree
placed beside its registers. A gated group can be wide (a jet history entry
spans up to 3 mm), so its branch ends in long wires wherever the gate
stands. The branch behind ``u_named_gate`` landed 0.24 to 0.35 ns before its
launch registers in three of the four base trees of cts-06, which makes
``named_index`` to ``named_entry_jets`` the base's tightest setup paths.

The clock constraints use 190 ps setup and 50 ps hold uncertainty, 5% OCV, and
a 40 ns period for both clocks in the shift mode. The insertion delay of each
clock at each corner, which the chip balances against, is given in the
integration notes.

Resets
------

``jfr_reset_sync`` gives each domain a local reset (asynchronous assertion,
release on the second edge) and a synchronous reset (both edges two clock
edges after the pin). The local reset goes to every flip-flop with a reset
apart from the cross-domain registers, which take the synchronous reset
through their D input. Those are the configuration registers on the AXI side
and the four status counters in the core. Wide datapath registers (frame
buffer, sums, sort stages, history jet lists, ring data) have no reset,
because their use is qualified by control state that does. Recovery and
removal in the functional mode are timed from the synchronizer outputs.

In the shift mode ``test_mode`` passes the pins straight through to both
local reset nets, and the constraints bound the path from each pin to every
clear to one ``core_clk`` period (6.237 ns). The flow times the functional
mode only, where the resets have most of a cycle to spare, so placement
buffers them as ordinary nets in deep chains of small cells. The clock tree
step therefore rebuilds them before the tree is built. Each reset port and
each of the two nets that drive the register clears loses the buffers of
placement, and its loads are taken eight at a time in Morton order under a
buffer at their centre, level by level, up to a root buffer beside the port
or the driving cell. The clear nets are found by tracing every clear pin back
through buffers, because synthesis builds the ``test_mode`` selection from
different cells in the two revisions, and the step stops unless exactly two
such nets are found. The trees are then marked ``dont_touch``, so that repair
does not rebuild them for area. ``scan_enable`` gets a tree of the same kind,
rooted at the south corridor.

.. list-table::
   :header-rows: 1

   * - Net
     - Loads, base (pile-up)
     - Levels
     - Buffers of placement replaced
   * - core reset clears
     - 2,203 (2,367)
     - 3
     - 404 (432)
   * - AXI reset clears
     - 167
     - 2
     - 28 (25)
   * - reset ports
     - 5 each
     - 0
     - 2 to 3 each

With the trees, shift-mode recovery from ``core_reset_n`` at sign-off's slow
corner rose from +0.042 to +3.057 ns in the base and from +0.559 to
+2.699 ns in the pile-up revision (runs/shift-01-reset-tree.rst). The
synchronous reset nets (13 and 3 loads in the base) end at data inputs with
about 2 ns to spare and keep the buffering of placement.

Memories
--------

All twelve SRAMs are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` behind
``jfr_sram_256x64``, with the BIST port tied off and ``A_DLY`` tied to 1. Ten
form the latency ring and two the derandomizer.

Latency ring
~~~~~~~~~~~~

SRAM b of the ring holds bit b of the towers. Address {pointer, 0} holds core
towers 0 to 63 (rows 0 to 3) of one slot. Address {pointer, 1} holds towers
64 to 79 (row 4) in its bits 0 to 15, and its bits 16 to 63 are written as
zero. The ring holds 128 slots in 256 words. The write mask is tied high. A
received bit per slot, in flip-flops, records whether the slot was received.

.. list-table::
   :header-rows: 1

   * - Cycle of the SRAM access
     - Ring operation
   * - phase 0
     - copy read
   * - phase 1
     - write of word 0 of the slot that closed at ``slot_tick``
   * - phase 2
     - copy read
   * - phase 3
     - write of word 1 of that slot

Slot N is written during slot N + 1 and overwritten during slot N + 129. The
interface's late rule ends every copy by slot N + 128, so the last row read
(word 1 of slot N + 1, overwritten during slot N + 130) is read two slots
before it changes, and the first rows (slot N - 1, overwritten during slot
N + 128) are read at least eight slots before.

Derandomizer
~~~~~~~~~~~~

Each of the eight slots holds 64 words: three timeslices of 20 words from
words 0, 20 and 40, the jet words 60 to 62 and the event record in word 63.
This layout holds 8 rows (6.4 towers a word) and is kept at every row count.
At 5 rows a timeslice is packed without gaps into the first 13 words of its 20
(800 bits). Even words are in one SRAM and odd words in the other, at address
32 x slot + word / 2. A copy writes both SRAMs in the same cycle, up to one
word each, and the builder reads them alternately.

Two-cycle read paths
~~~~~~~~~~~~~~~~~~~~

At the slow corner the SRAM clock-to-output is about 5.2 ns of the 6.237 ns
period, so read data are captured at the second edge after the read. The
schedule reads no SRAM on two consecutive cycles, and a write between a read
and its capture does not change the output. The constraints declare these
paths as two-cycle paths, each with its hold check left on the first edge.
Assertions in both memory units back the exception:

* the capture register loads exactly two cycles after a read, with no read in
  between,
* no SRAM is read on two consecutive cycles,
* no SRAM is read and written in the same cycle.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM inputs need about 0.4 ns of hold at the fast corner and up to
1.05 ns on ``A_DIN`` (0.85 ns on ``A_ADDR``) at the slow corner, against about
0.14 ns and 0.37 ns clock-to-output of a flip-flop beside the macro. About 860
pins are short by 0.3 to 0.7 ns. The early SRAM clock covers part of this, the
tied write mask of the ring needs none, and the rest is mended with delay cells
placed in the channels beside the pins, with a hold margin of 0.1 ns in the
repair after the clock tree and after global routing. Sign-off checks hold at
the slow and fast corners. The routed layouts hold 2,715
(base) and 2,634 (pile-up) hold cells (release-1.0).

Jet history
~~~~~~~~~~~

Each of the 84 entries holds a jet list (160 bits), the BC identifier of its
slot (12 bits) and a valid bit. The entry index is the slot count modulo 84. A
received slot writes its entry when its jet list arrives in phase 1 of slot
N + 3, and an unreceived slot marks its entry invalid in the cycle after its
``slot_tick``. With the latency at 84, the last read of slot N's entry falls in
phase 0 of slot N + 85, and the earliest write of slot N + 84's entry falls in
phase 1 of slot N + 85, after it. These two must keep their order if either
moves. The depth of 84 therefore covers the largest latency that the interface
supports.

Sizes
-----

The trigger path scales with the eta rows, and the jet history, the rest of
the readout and the registers do not. The first synthesis, at 8 rows, gave
120,661 cells (114,028 without buffers and ties), about 73,500 of them in the
trigger path, 30,500 in the jet history, 17,700 in the rest of the readout
and 1,400 in the registers. After an area pass the unit syntheses gave
71,186, 66,119, 56,768 and 51,142 cells for the trigger path at 8, 7, 6 and
5 rows, and 46,844 at 8 rows and 44,019 at 5 rows for the readout.
``ETA_ROWS`` is the value from 5 to 8 whose synthesis comes nearest 95,000
cells. The units add up to about 96,600 cells at 5 rows and to at least
102,000 at 6 rows, so ``ETA_ROWS`` is 5.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Planned cells (8 rows)
     - Synthesized cells (5 rows)
   * - Trigger path (tower input, window sums, edge partial sums, local
       maximum, sort, jet output)
     - 47,000
     - 51,142
   * - Readout (jet history of 84 entries, ring, accept queue, derandomizer,
       fragment builder, CRC, skid buffer)
     - 39,000
     - 44,019
   * - AXI4-Lite slave and registers
     - 3,000
     - about 1,400
   * - Sum of the units
     - 89,000
     - about 96,600
   * - Full synthesis
     -
     - 96,624 (5,430 buffers, 2 ties, 24,606 flip-flops, 3.02 mm2 with
       the SRAMs)

At 5 rows the unit syntheses have 5,992 flip-flops and 0.73 mm2 of cells in
the trigger path, and 18,279 flip-flops and 2.26 mm2 in the readout.

Floorplan
---------

RTL freeze
~~~~~~~~~~

The RTL of the base is frozen from commit 23c008e on, with ``ETA_ROWS`` = 5.
The pile-up revision is the patch in ``eco/pileup`` to a copy of it. A later
change to the frozen RTL needs a reason from a report, a review or a failing
test, named in its commit.

Outline
~~~~~~~

The outline is fixed at RTL freeze from the synthesized areas of both
revisions. Scan replaces every flip-flop (sg13g2_dfrbpq_1, 48.99 um2) by its
scan twin (sg13g2_sdfrbpq_1, 63.50 um2), which adds 14.52 um2 a flip-flop.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Base
     - Pile-up
   * - Synthesized area, SRAMs included
     - 3.022 mm2
     - 3.152 mm2
   * - Flip-flops
     - 24,606
     - 24,943
   * - Scan, 14.52 um2 a flip-flop
     - 0.357 mm2
     - 0.362 mm2
   * - Cells with scan, and SRAMs
     - 3.379 mm2
     - 3.514 mm2
   * - Utilization of the 5.578 mm2 core
     - 60.6%
     - 63.0%

The requirement sets 63% for the final netlist, so the core is sized for the
pile-up revision: 3.514 / 0.63 = 5.578 mm2, or 528 rows (1995.84 um) of 5,823
sites (2795.04 um). The die adds 10.08 um at the east and west and 11.34 um at
the north and south, so it is 2815.20 um by 2018.52 um (ratio 1.395, long side
east-west). The pile-up subtraction adds 4.4% to the area rather than the 8%
that the plan assumed, so the base starts at 60.6% instead of 58%. The base
reached 64% after the clock tree and hold repair and routed with no router
violation (runs/route-05-outline.rst).

The layout check holds the placed design to this basis. It sums the placed
cells that come from the synthesized netlist, with their scan flops, and the
SRAMs, and divides by the core area. A gate that repair remaps replaces one of
the netlist's and is counted with it. The flow's own cells are counted apart:
the tie cells, the port buffers and the buffers of repair. The kit has no tap
cells. A cell that is neither from the netlist nor one of these fails the
check. The figures below were measured on the placed base layout in the
outline of route-05 and on the placed pile-up layout of route-06
(runs/layout-check-bounds.rst).

.. list-table::
   :header-rows: 1

   * - Area in mm2 by LEF sizes, share of the 5.578 mm2 core
     - Base
     - Pile-up
   * - Synthesized cells with scan, and SRAMs
     - 3.380 (60.6%)
     - 3.515 (63.0%)
   * - Synthesis buffers taken out by the flow
     - -0.049
     - -0.049
   * - Resizing and remapping in repair
     - +0.003
     - +0.016
   * - Netlist cells and SRAMs as placed
     - 3.334 (59.76%)
     - 3.482 (62.43%)
   * - Tie cells
     - 0.040
     - 0.041
   * - Port buffers
     - 0.004
     - 0.004
   * - Repair buffers
     - 0.153
     - 0.186
   * - Cells added by the flow
     - 0.197 (3.54%)
     - 0.231 (4.14%)
   * - Placed in all
     - 3.531 (63.30%)
     - 3.713 (66.57%)

The netlist's share must lie within 1.2 points of the planned figure, 60.6%
for the base and 63.0% for the pile-up revision. That tolerance is the buffers
taken out (0.88 points) and the largest growth in repair (0.29 points),
rounded up. Each revision falls outside the other's bound. The flow's own
cells may take at most 5.0% of the core, which leaves 0.86 points (about
48,000 um2, or 6,600 buffers of sg13g2_buf_1) above the pile-up revision for
further repair. The placed pile-up layout can thus reach at most 69.2% of the
core. The die must lie within 0.01 of 1.4 : 1. One row changes the ratio by
0.0026, so the bound allows about four rows of height or 20 um of width.

SRAM placement
~~~~~~~~~~~~~~

The twelve SRAMs lie in four rows of three. Two rows run along the north edge
and two along the south, leaving the middle band to the trigger path. The
macro's signal pins are on one long edge. The rows are oriented so that the
inner rows face their pins to the middle band and the outer rows face theirs
to the channel between the two rows of their band. The gaps in the inner rows
carry the outer rows' signals to the middle band. All four rows use the same x
positions, and the rows are placed by query on the SRAM master, the
derandomizer instances being told apart by name.

.. list-table::
   :header-rows: 1

   * - Row
     - y of lower edge (um)
     - Contents, west to east
   * - north outer
     - 1888.40
     - ring, ring, ring
   * - north inner
     - 1672.94
     - ring, ring, derandomizer
   * - south inner
     - 226.80
     - ring, ring, derandomizer
   * - south outer
     - 11.34
     - ring, ring, ring

The columns start at x = 10.08, 1015.20 and 2020.32 um, flush with the core's
west and east ends, which leaves two gaps of 220.64 um. The gap east of the
centre is the north corridor for the clock, reset, AXI, accept and BC reset
pins in the north band and the scan corridor in the south band. The channel
between the rows of a band is 96.7 um, and the middle band between the inner
rows is 1327.4 um high.

Main sizes
~~~~~~~~~~

* Channel between the rows of a band, 96.7 um, kept free of global
  placement (see below). An outer SRAM has about 139 active signal pins (64
  data in, 64 data out, 8 address, 3 control), so a row has 417. At most about 210 of them pass
  one point of the channel on their way to a gap, against 460 horizontal
  tracks on Metal3 and Metal5 (0.42 um pitch), which is 46%.
* Gap and corridor in the inner rows, 220.64 um each. They offer 1,838
  vertical tracks on Metal2 and Metal4 (0.48 um pitch) to the 417 outer-row
  signals and, in the north, the corridor pins, which is under 30%.
* Middle band, 1327.4 um high between the inner rows and 2795 um wide,
  3.71 mm2.
* Area left for cells, 5.578 - 1.118 = 4.46 mm2, filled by 2.26 mm2 of cells
  with scan in the base (51%) and 2.40 mm2 in the pile-up revision (54%).

Pins
~~~~

The pins of each edge are spread evenly over their span, in the order of the
table's groups and by name within a group, and snapped to the routing grid of
their layer (0.42 um on Metal3, 0.48 um on Metal2). The floorplan writes the
resulting pin order file, which both revisions share and which is committed
as ``doc/jfr_slice.pins``. The west and east spans are the middle band less
20 um at each end, and the north and south spans the corridor less 10 um at
each side.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span
   * - west
     - tower bus, 322
     - Metal3
     - y 367.2 to 1651.3, 1284 um (3.99 um mean pitch)
   * - east
     - readout 67, jets 42
     - Metal3
     - y 367.2 to 1651.3, 1284 um (11.78 um)
   * - north
     - AXI 106, ``l1_accept``, ``bc_reset``, clocks, resets, 112 in all
     - Metal2
     - x 1809.7 to 2010.3, 200.6 um (1.79 um)
   * - south
     - ``scan_enable``, ``test_mode``, ``scan_in``, ``scan_out``, 34
     - Metal2
     - x 1809.7 to 2010.3, 200.6 um (5.90 um)

Placement of the logic
~~~~~~~~~~~~~~~~~~~~~~

Input registers stand in a column along the west edge, with the frame buffer
and window adders behind them. The local-maximum array keeps the eta by phi
order of the towers, so that neighbour compares stay short. The sorter follows
in the centre and the jet output registers stand at the east edge. The jet
history sits in the east part of the middle band beside the accept queue and
the fragment builder, between the two derandomizer SRAMs, and the readout
output registers stand at the east edge. The ring's 640-bit write data is
registered once more beside each SRAM row, because the ring write has no
latency bound. The AXI slave and register file sit at the south end of the
north corridor.

Global placement runs at a target density of 0.68. The channels between the
rows of a band carry soft placement blockages, so that they keep their tracks
for the outer rows' wires while ties and hold buffers of the outer rows' pins
can still be legalised there. The gaps between the SRAMs of each band are
hard blockages, because every wire of the outer rows and every control pin
passes through them on Metal2 and Metal4. Between the core and the die edge
the rows leave only 10 um, which global routing filled past its capacity, so
Metal2 and Metal4 are obstructed there beside the SRAM bands.

Power grid
----------

The grid has Metal1 follow-pins (0.44 um rails every 3.78 um), vertical
TopMetal1 straps, and horizontal Metal5 straps over the SRAMs. The block's
supply pins are the TopMetal1 straps, which the chip feeds from TopMetal2.
The straps are 5.0 um wide and run the height of the core, with ``VDD``
centred at x = 35.28 + 100.8 k um (28 straps) and ``VSS`` 50.4 um east of
each (27 straps). The Metal1 rails connect to TopMetal1 through via stacks
where they cross. Over each SRAM a grid of its own places Metal5 straps on a
27.72 um pitch, so that at least two straps of each net cross the macro's
Metal4 pins for ``VDD!`` (the 38.8 um band on the pin side), ``VDDARRAY!``
(the rest of the height, tied to VDD) and ``VSS!``.

Power estimate
~~~~~~~~~~~~~~

The workload has continuous towers and accepts up to the throughput limit of
one per 160 cycles. From the typical SRAM model at 1.2 V (63.4 pJ a write,
49.6 pJ a read):

* ring writes, 20 a slot, 5 a cycle, 317 pJ a cycle, 50.8 mW,
* copy and readout, 60 ring reads and 64 writes and 64 reads of the
  derandomizer per accept, 10.2 nJ per 160 cycles, 10.2 mW,
* logic, 95,000 cells at an activity of 0.2 with 6 fF each at 1.2 V, 26 mW,
  plus about 15 mW for the clock trees and flip-flop internal power.

That gives about 100 mW, or 85 mA at 1.2 V (estimate). The workload run of the
testbench gives the activity for the measured figure. The first sign-off of
the base (runs/signoff-01.rst) measured 107.0 mW at the typical corner, close
to the total, but only 30.7 mW in the SRAMs against the 61 mW estimated. The
flip-flops took 44.5 mW, the clock trees 16.6 mW and the other logic
15.2 mW, so the standard cells draw most of the power.

Strap sizes
~~~~~~~~~~~

The limit is 3% of 1.2 V, 36 mV on each rail. The TopMetal1 straps are sized
for the worst case in which the chip feeds them only at the north and south
ends. For a strap of length L = 1996 um fed from both ends and a uniform load,
the drop is J x p x R x L^2 / (8 x w), with the average current density
J = 85 mA / 5.578 mm2 = 15.2 nA/um2 (estimate), the pitch p of one net and
R = 0.021 ohm per square. That gives 3.2 mV for the TopMetal1 straps below.

.. list-table::
   :header-rows: 1

   * - Straps
     - Width
     - Pitch per net
     - Drop per rail (estimate)
     - Track use
   * - TopMetal1, vertical
     - 5.0 um
     - 100.8 um
     - 3.2 mV
     - 13%
   * - Metal5 over the SRAMs, horizontal
     - 3.0 um
     - 27.72 um
     - 0.1 mV
     - over the macros only
   * - Metal1 rails
     - 0.44 um
     - 3.78 um (row)
     - below 0.1 mV
     - follow-pins

For the SRAM straps the figure is the drop along a strap that carries 2 mA to
the TopMetal1 straps 100.8 um apart. That is a quarter of the 7.6 mA an SRAM
would draw with an access in every cycle (57 pJ on average at 160.32 MHz and
1.2 V), and four straps of each net cross every SRAM. For Metal1 it is a rail feeding two rows at
three times the average logic density (20 nA/um2), between via stacks 100.8 um
apart. The drops add to under 4 mV per rail with the feed at the edges only,
which leaves room for the via stacks, for hot spots and for the chip's own
TopMetal2. Over the core the Metal1 rails reach TopMetal1 through via
stacks, and Metal5 carries no strap there. Straps parallel to the rails
would cut the via stacks beside them, so Metal5 keeps all its tracks over the
core for the ring's write path and the west-to-east trigger path.

The static IR drop of the routed layout is measured by sign-off with the
workload's power, fed at points on the TopMetal1 straps where the chip's
TopMetal2 rails are assumed to cross them. The assumed rails run east-west,
``VDD`` at y = 200 to 1800 um and ``VSS`` at y = 400 to 1600 um in steps of
400 um, and each meets every second strap of its net (201.6 um apart). The
integration notes state this feed as a rule for the chip. With it the first
sign-off of the base measured 1.57 mV (0.13%) on the worse rail
(runs/signoff-01.rst), and the released layouts 1.97 mV (0.16%) (base) and
1.86 mV (0.16%) (pile-up) (release-1.0).

Scan
----

Full scan replaces every flip-flop by its scan twin after the floorplan.
There are 16 chains, chains 0 to 14 on ``core_clk`` and chain 15 on
``axi_clk`` with the AXI slave and the register file. After a first global
placement the ``core_clk`` flip-flops are sorted by x and cut into 15 strips
of equal count, and each strip is stitched as a serpentine that runs north
through its west half and back south through its east half, so that both
ends lie near the south edge. A chain never ends on the first stage of a
reset synchronizer. SRAMs are not in the chains. The clock gates pass the
clock while ``scan_enable`` is high, so every flip-flop shifts.
``scan_out`` is tied low in the RTL and connected by the stitching through a
buffer beside the chain's last flip-flop. The stitching writes the chain
list, one line per flip-flop, which the scan shift check reads.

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

The lengths follow from the flip-flop count of each netlist (24,606 and
24,943), not from placement. The scan shift check passed every chain at
these lengths on route-05 (runs/route-05-scan-and-clocks.rst) and route-06
(runs/pileup-function.rst).

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_enable``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 160.32 MHz and 80.16 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz (40 ns)

Capture runs at functional timing and is covered by ``func``. In ``shift``
``test_mode`` bypasses the reset synchronizers, and the scan ports have 30% of
the shift period (12 ns) each way.

Routing and repair
------------------

Signals and clocks route on Metal2 to Metal5. TopMetal1 carries only the
power grid and TopMetal2 is left to the chip. Global routing keeps a reserve
of each layer's capacity for cell pin access, larger on the two lower layers
that serve most pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Reserve
   * - Metal2
     - 0.5
   * - Metal3
     - 0.4
   * - Metal4, Metal5
     - 0.15

The reserve on Metal2 and Metal3 was lowered from 0.65 and 0.5. With the
higher reserve global routing overflowed beside the tower pins, where cells
are sparse, and the detailed router then wired every such edge without a
violation. With the lower one the overflowing edges fell from 851 to 17 in
the base and from 693 to 130 in the pile-up revision, and detailed routing
stayed clean (runs/route-08-overflow.rst). Both revisions still end global
routing with a few overflowing edges, at most 2 tracks on an edge.

The router's own extraction lacks the via resistance and the corner scaling
of sign-off's, so the flow read setup up to 0.06 ns better than sign-off
(runs/route-07-correlation.rst). The flow therefore works to sign-off's
figures at every stage:

* Before routing the platform's wire capacitance is scaled by 1.12 at the
  slow corner and 0.88 at the fast one, and the vias carry the technology's
  resistance. Setup repair keeps a margin of 0.06 ns, the measured gap, and
  hold repair a margin of 0.1 ns.
* Every routed stage is extracted again as sign-off extracts it, once with
  the kit's rules, and the corner files are written by scaling the
  capacitance unit by 1.12 and 0.88.
* A routed repair stage (ECO) then times the routed layout on that
  extraction. Where setup comes within 0.04 ns or hold within 0.02 ns of a
  miss at either corner, it repairs setup to a margin of 0.04 ns and hold to
  0.05 ns. It legalises only new and resized cells, removes the wires of
  every net whose pins changed or moved, and routes them again
  incrementally, with up to three rounds of antenna repair. A layout with no
  end near a miss is kept as routed. The routed repair may spend up to 20%
  of area for 1% of period, because the core keeps about 40% of its area
  free.

On route-06 the repair stage met sign-off's figures to the picosecond
(+0.040 ns setup at the slow corner and +0.068 ns worst hold).

Pile-up revision
----------------

The pile-up revision is a patch to a copy of the base RTL and testbench. The
copy is synthesized into a netlist of its own and laid out by the same flow
and floorplan scripts, unchanged, so the outline, SRAM positions, pins and
grid come out as the base's. Its sign-off holds the outline, pins and pin
order to the base's routed layout, and ``make check-pins-revisions`` holds
both final DEFs to the committed pin order and to each other.

The row sums R(e) of the 16 core towers of each row are formed from the frame
in T + 1, from five of the three-tower horizontal sums and the last tower of
the row. The value 2^14 - floor(9 x R / 16) is registered for the next slot,
or 2^14 when the slot was not received. In the next slot's T + 1 it enters
the vertical adder tree of every sum of row e as a fourth operand, or 2^14
when ``CONTROL[1]`` is clear. The 80 core sums, the 10 partial sums of the phi
halo columns and the 36 partial sums of the halo rows (each halo row with the
offset of the core row beside it) are thus registered as the difference plus
2^14, in 15 bits, which orders the differences as unsigned numbers.

No clamp is built. The seed stage compares the 15-bit values and tests
against 2^14 plus the seed threshold, so a seed is at least 1 above zero after
correction, and it then beats or equals a neighbour exactly when it does so
against the neighbour clamped at zero. The energy is taken from the low 14
bits. No stage is added, so the local maximum, the sort and the jet words keep
the base timing and the jet latency stays 11. The history entries gain a bit
that records whether the subtraction applied to the slot.

The trigger path synthesized alone gives the following (cell area in mm2,
timing by the synthesis estimate of the layout).

.. list-table::
   :header-rows: 1

   * - Rows
     - Base cells
     - Pile-up cells
     - Base area
     - Pile-up area
     - Slack, pile-up
   * - 5
     - 51,272
     - 63,118 (+23%)
     - 0.734
     - 0.868 (+0.134)
     - 0.04 ns
   * - 8
     - 71,186
     - 90,558 (+27%)
     - 1.013
     - 1.216 (+0.203)
     - 0.07 ns

The increase is the arithmetic, one 15-bit operand in 126 adder trees. With
the clock relaxed to 9 ns it is still 16,245 of the 19,372 cells at 8 rows.
The requirements' 8% reads as the added depth on the tightest path, the
window sums in T + 1, where one full-adder level is added. An added stage
after the window sums costs about as many cells (64,753 at 5 rows) and 0.07
mm2 more area in its registers, and it makes the latency 12.

Spare cells
-----------

Release 1.2 adds spare cells to both layouts of release 1.1, so that a later
change can be made in the metal layers alone once the chip's base masks are
made. The spares are added on each release 1.1 final routed database by a
scripted stage, and no released cell, pin or wire of the outline changes. The
revisions are ``base-spare`` and ``pileup-spare``. They carry the RTL and the
testbench of release 1.1, and release 1.2 replaces release 1.1 as the layout
for the base masks.

Grid of clusters
~~~~~~~~~~~~~~~~

The spares stand in clusters on a regular grid over the standard-cell area,
never over an SRAM or its 10 um halo and never in the gaps between the SRAMs
of a band, which are hard blockages.

.. list-table::
   :header-rows: 1

   * - Area
     - Extent (um)
     - Grid
     - Pitch (um)
     - Clusters
   * - middle band
     - x 10.08 to 2805.12, y 355.60 to 1662.94 (2795.04 by 1307.34)
     - 15 columns, 7 rows
     - 186.34 by 186.76
     - 105
   * - channels
     - six segments of 784.5 by 76.66, y 140.14 to 216.80 and 1801.74 to
       1878.40
     - 3 a segment
     - 261.5
     - 18
   * - total
     -
     -
     -
     - 123

Every placed cell lies within half a grid cell of a cluster's centre, at most
93.17 + 93.38 = 186.6 um in x plus y in the band. The cells of a cluster
cannot all stand at the centre. A survey of the free sites of both release
1.1 layouts, with the cells of each cluster put on the free sites nearest its
centre, largest cell first, gave a spread of up to 78 um (base) and 144 um
(pile-up) about the centre, and put every placed cell within 206 um (base)
and 212 um (pile-up) of each spare kind. A 14 by 7 grid, about 200 um on a
side, gave 213 and 221 um, so the finer grid is taken. The planned reach is
220 um from the centre of every placed standard cell to the centre of the
nearest spare of each kind, measured in x plus y, which is the length of a
routed leg without detour. At the slow corner a signal wire has 0.194 fF/um
(the platform's 0.173 fF/um scaled by 1.12 as sign-off scales it), so a leg
is at most about 43 fF, and a change through one spare, with a leg in and a
leg out, about 85 fF plus the pins.

Where the grid cell holds no free run long enough for a cell (the spare
flip-flop needs 35 sites), that cell takes the nearest free sites outside
it. The survey met this for the flip-flops of one cluster in the west of the
pile-up layout's trigger path. Released cells never move to make room.

Cluster contents
~~~~~~~~~~~~~~~~

Each cluster has the same mix. The gates cover the usual small logic fixes
(an inversion, a missing term, a select), the buffer is the clock tree's leaf
master, and the two flip-flops are the design's scan register.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Width (um)
   * - ``inv``
     - sg13g2_inv_1
     - 2
     - 1.44
   * - ``nand2``
     - sg13g2_nand2_1
     - 2
     - 1.92
   * - ``nor2``
     - sg13g2_nor2_1
     - 2
     - 1.92
   * - ``and2``, ``or2``
     - sg13g2_and2_1, sg13g2_or2_1
     - 1 each
     - 2.40
   * - ``xor2``
     - sg13g2_xor2_1
     - 1
     - 3.84
   * - ``mux2``
     - sg13g2_mux2_1
     - 1
     - 4.80
   * - ``a21oi``, ``o21ai``
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - 2.40
   * - ``buf``
     - sg13g2_buf_8
     - 1
     - 6.24
   * - ``sdfrbpq``
     - sg13g2_sdfrbpq_1
     - 2
     - 16.80
   * - ``tielo``
     - sg13g2_tielo
     - 4
     - 1.92
   * - ``tiehi``
     - sg13g2_tiehi
     - 1
     - 1.92

The kit's fanout limit of 8 holds on tie nets too. The 15 spares of a cluster
have 36 input pins, so a cluster needs five tie cells, not the two that one
cell of each kind would give. The tie cell ``tiehi`` drives the reset pins of
both flip-flops, which keeps them out of reset, and the four inputs of the
NAND2 gates. The four ``tielo`` cells drive the other 30 inputs, in this
order:

.. list-table::
   :header-rows: 1

   * - Tie net
     - Inputs
   * - ``low_0``
     - D, SCD, SCE and CLK of both flip-flops, so scan enable and clock are low
   * - ``low_1``
     - both inverters, both NOR2, AND2
   * - ``low_2``
     - OR2, XOR2, MUX2, the buffer
   * - ``low_3``
     - A21OI, O21AI
   * - ``high_0``
     - RESET_B of both flip-flops, both NAND2

Outputs are left open. A cluster is 20 cells and 78.24 um of row, or
295.7 um2. The 123 clusters add 2,460 cells (615 of them ties) and
36,377 um2, 0.652% of the 5.578 mm2 core, which is 1.9% of the final cells of
the base and 1.6% of the pile-up revision's. Release 1.1 ended at 67.41% and
71.56% of the core by the layout check, so release 1.2 must end at most at
68.1% (base) and 72.3% (pile-up), release 1.1's figure plus the spare area
rounded up to a tenth of a point.

Names
~~~~~

Each spare is named ``spare_<row>_<column>_<kind>_<n>``, with the kind as in
the table and n counting from 0 within the cluster. Row 0 is the south
channels, rows 1 to 7 the middle band from south to north, and row 8 the
north channels. Columns count from the west, 0 to 14 in the band and 0 to 8
in a channel row. The tie nets are ``spare_<row>_<column>_low_<n>`` and
``spare_<row>_<column>_high_0``. A later change and its ``[frozen]`` table
find the spares by the pattern ``spare_*``.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The stage takes each release 1.1 final routed database and never places it
again. The filler cells are taken out and every released cell is locked. The
free sites of each row are found from the rows and the placed cells, and the
cells of each cluster are put on free sites near the cluster's centre,
largest first, in the orientation of their row. A site costs its distance
from the centre plus 1.5 um for each Metal2 wire or Via1 of a released net
over it, within 10 um of the nearest free site of its run, because the router
rewires a released net whose wire stands over a new cell's pins. Each tie
cell goes to the free sites nearest the centre of its loads. The tie cells and tie nets
are then made, and only the 615 new nets are routed, incrementally, with
antenna repair on them. Fillers go back around the spares. A database is
saved after each step.

The spares connect only to their own tie nets, so no released net gains a
pin and the clock tree stays as in release 1.1. Timing can change only where
the router rewires a released net whose wires stand in the way of a new pin. The counter
clear rewired 61 such nets around 175 new cells, about 0.35 a cell, so the
sign-off goal for the nets rerouted is 615 new nets plus 0.35 for each of
2,460 cells, 1,476, rounded up to 1,600. The goal for the cells added is
exactly 2,460, and none may be moved, removed or resized.

Using a spare
~~~~~~~~~~~~~

A metal-only change cuts a spare input from its tie net and wires it to the
logic, and connects the output. A spare flip-flop needs a clock. Every leaf
of the ``core_clk`` and ``axi_clk`` trees drives eight sinks, the fanout
limit, so no leaf can take it. Instead the cluster's spare ``sg13g2_buf_8`` is
made a new leaf: its input moves to an ungated parent net of the tree that
has room for one more sink, and it drives the spare flip-flop, as the counter
clear's new leaf buffers did. The layout check confirms that such a net lies
within the planned reach of every cluster. This does not hold for 33 clusters
of the base layout and 20 of the pile-up layout, up to 544 um from such a net
(runs/eco-02-spare-cells.rst), where the leg to the new leaf is longer. The
flip-flop's reset pin moves to
the reset net of its domain if needed, and its SCD and SCE join the nearest
chain of its clock domain between two flip-flops, as the counter clear's
registers did, so full scan holds. Until then the spare flip-flops are in no
chain, and the chain file of release 1.1 stands unchanged.

The scan shift check and the layout check leave out exactly the ``spare_*``
flip-flops whose clock pin is on a tie net. The layout check counts the spares
as a group of their own, ahead of its rule for the flow's tie cells, and
holds each release 1.2 layout to its own utilization bound above. It also
checks that every spare input is on a tie net and no spare output is
connected, that every placed cell is within the planned reach of each spare
kind, and that an ungated clock net with room for one more sink lies within
that reach of every cluster.

Metal-only change (release 1.3)
-------------------------------

Release 1.3 makes ``DROPPED_BCS`` saturate and sets the ``ID`` release field
to 3 (see the interface specification, section Saturation of DROPPED_BCS).
The base masks are those of release 1.2, so the change is made on each
release 1.2 final routed database in the metal layers alone, with spare
gates and existing nets. The revisions are ``base-metal`` and
``pileup-metal``. Their RTL, model and testbench are release 1.1's copies
with the patch of ``eco/metal``, and equivalence compares each final netlist
with the synthesized patched RTL.

Logic
~~~~~

The count is clocked by the ungated ``core_clk``, and synthesis feeds all of
its increment through one active-low net, the only input of the count's
next-state logic besides its own Q nets, the clear register's output and the
core reset. The change blocks that net at 0xFFFF when no clear is in the
cycle, so a clear still takes a drop in its own cycle at saturation:

.. list-table::
   :header-rows: 1

   * - Gate
     - Spares
     - Function
   * - pairs
     - 8 NAND (nand2, or an a21oi or o21ai with its third input left on its
       tie)
     - NAND of two Q nets
   * - fours
     - 4 nor2
     - NOR of two pairs, high when four bits are 1
   * - halves
     - 2 and2
     - AND of two fours, one half in each of the two clusters nearest the
       count's flip-flops
   * - all ones
     - 1 NAND
     - ``all_ones_n``, low at 0xFFFF
   * - saturated
     - 1 nor2
     - NOR of ``all_ones_n`` and the clear register's output
   * - blocked increment
     - 1 or2
     - OR of the active-low increment and ``saturated``, which takes the
       increment's loads
   * - ``ID`` bit 13
     - 1 or2
     - OR of read data bit 13's D net and the existing word-0 read decode of
       release 1.1, which loads the read data register with ``ID``

The all-ones test uses only the Q nets, never the increment's carries. The
core reset acts as before, through the count's next-state logic.

Spares and legs
~~~~~~~~~~~~~~~

``scripts/metal_plan.py`` plans the patch from the release 1.2 final DEF and
writes ``eco/metal/<revision>/plan.txt`` and ``spares_used.txt``. It finds the
count, its increment, the clear and the ``ID`` decode by name and structure,
and stops if the increment has a load outside the count or the count's cone
has another input. Each half of the count (the eight bits nearest a cluster)
is reduced inside one cluster, with that cluster's four NAND gates, two nor2
and its and2, so that the tree crosses between clusters only once. The last
three gates are the free spares nearest the increment's loads, and the
``ID`` OR2 is the reachable OR2 nearest its nets. A spare whose pin lies
under another net's Metal2 wire is left out, since that wire is held: the
first plan took such an OR2 and the router found no clean access to it. A
first tree that crossed clusters at every level missed setup by 0.856 ns at
the slow corner in the base layout, which led to the halves.

.. list-table::
   :header-rows: 1

   * - Revision
     - Spares used
     - Clusters
     - Longest leg (um, x plus y)
     - Nets routed
   * - base
     - 18
     - spare_7_9, spare_6_10, spare_7_10
     - 210.1
     - 48
   * - pile-up
     - 18
     - spare_7_10, spare_6_10, spare_7_11
     - 366.2
     - 48

Stage
~~~~~

``flow/metal_change.tcl`` makes the plan's connections by query on the
release 1.2 database, checks that each spare is free (inputs on its own
cluster's ties, output open) and that no cell changes, and saves a
database. ``flow/metal_scratch.py`` writes a scratch layout from that DEF in
which every other net is a special net whose shapes stand as they are, so
the router neither rips it up nor reroutes it. The changed nets lose their
wiring below Via4 and keep their pins, and every Via4 that a changed net
keeps becomes a pin on Metal4 of that net, so the new wiring below joins the
kept wiring above. ``flow/metal_route.tcl`` routes them on Metal2 to Metal4
(Metal1 for pin access) at four threads, and counts a router violation only
where a changed net is among its sources: one among held nets alone lies in
their rectangles, which stand for the wiring only in the scratch layout.
``flow/metal_splice.py`` then puts the new wiring into the DEF, where every
held net keeps its own lines, and ``flow/metal_final.tcl`` reads it back,
checks every cell and filler against the release 1.2 layout and the
antenna rules, and saves the database from which the final views are
written. Antennas are fixed by routing alone, and no step adds a cell. A tie
net that loses a spare input is routed again in its cluster; the other tie
nets keep their wiring.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

Each revision's sign-off configuration holds the release 1.2 final layout's
base layers, pins, pin order, outline, placement and clock tree, with the
masks that must not change (Via4, Metal5, TopVia1 and TopMetal1) in
``[frozen] layers``. Its goals are no cell added, moved, removed or resized
and at most 48 nets rerouted, the plan's count. The layout check and the
spare list take the plan's list of used spares: those connections are
checked exactly and the other spares as in release 1.2. Where the change
takes a cluster's only spare of a kind, the nearest free one is in a
neighbouring cluster, so the reach over the free spares of such a kind is
bounded by two cluster pitches and a cluster's spread, 400 um, and every
other kind keeps 220 um.

Kit views and the release run (release 1.3.1)
----------------------------------------------

The kit's views exist twice on the machine, in the kit itself
(``$PDK_ROOT/ihp-sg13g2/libs.ref``) and as the flow platform's copies
(``$FLOW_HOME/platforms/ihp-sg13g2``). The standard-cell Liberty files are
revision 0.1.3 in the platform and 0.1.4 in the kit, and the technology and
standard-cell LEFs differ. The SRAM LEF and the standard-cell GDS are the
same, the SRAM Liberty files differ in one ``max_capacitance`` line, and the
SRAM GDS differs only on the boundary marker layer 189/4.

Release 1.3.1 changes no layout. The layouts of releases 1.0 to 1.3 keep
the platform's copies for synthesis, the flow and the GDS merge, so that they
rebuild byte for byte, and the block's GDS therefore carries the platform's
SRAM GDS. A layout that a later release lays out anew reads the kit's own
views from synthesis on (``VIEW_SET = kit``, ``flow/config_kit.mk``). The
view set is chosen for each layout, because the released layouts, a new
layout and the hand-off read different sets in one run.

The sign-off runs show which views sign-off read. Its timing scripts
(``build/signoff/NAME/timing/MODE/CORNER/sta.tcl``) name the platform's
standard-cell Liberty, and for the SRAM a copy that sign-off corrects from
the platform's file and that equals the kit's file byte for byte. Its LEFs
are the platform's, its rule decks, RC rules and SRAM simulation models the
kit's. The clock report, the gate-level simulations of the own checks and
the slack through the metal change (``make metal-timing``) read the kit's
own files.

The hand-off's Liberty models of every corner, and the flat timing that
checks them, take the Liberty list of that corner from the layout's sign-off
run, which every mode of the run must share. Each view and each flat-timing
session prints the files that it read, and the view is delivered only where
that list equals sign-off's. A list given on the command line
(``LIBS_slow=...``) therefore fails the check. The models' port timing is
also compared with the port slacks in sign-off's own timing report at each
corner and mode.

The final GDS is written with its dates cleared, so that a rebuild is byte
for byte equal. Each new GDS of a released layout is compared by XOR with the
GDS that its release commit writes, and must show no difference on any layer.

Manifest of signed-off layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release run that signs off every layout of every release took 3 h 22 min
for eight layouts, and would take about 4 h 13 min for ten and 5 h 3 min for
twelve. A released layout is frozen: no file that its flow reads is edited
after its release, and a later layout that needs a changed file reads its
own copy.

``make signoff-all`` rebuilds and signs off every layout. Each finished
sign-off that ends SIGNOFF PASS writes its layout's entry in
``signoff/manifest.json`` (``scripts/manifest.py``), and a run that ends in
any other way writes none. An entry holds the hashes of the final DEF, GDS,
final netlist and synthesis netlist, the verdict line and the hash of
``report.json``, the hash of every file outside the run's folder that the
run's tool scripts and command lines name (kit views, rule decks and RC
rules among them), of every input that ``report.json`` lists, of the files
and folders that the design's JSON names and of the sign-off configuration,
the versions of the tools that the run started, the sign-off command's
version, and the rows of ``signoff/pending`` whose keys apply to that
layout. A key of the sign-off command applies by its name; the project's own
keys apply to the layouts whose own checks read them (``layout_spare_clock``
to the spare and metal layouts, the ``route_`` keys to release 1.0's).

``make signoff`` rebuilds every layout, since the current ones are built on
the earlier ones. A layout of an earlier release is on masks, so a
difference in its DEF, GDS or netlists from its entry is an error that no
sign-off clears. Where only its sign-off inputs differ, it is signed off
again in the same run and its entry renewed; otherwise its recorded verdict
is printed. The current release's layouts (``CURRENT_REVISIONS``) are
always signed off whole. The own checks run on every layout, one layout at a
time beside the sign-offs, and the pin comparison on all eight.
``make handoff`` writes the current release's views, and ``make handoff-all``
those of every layout after ``make signoff-all``, whose parasitics they need.

Targets and results
-------------------

The targets are the specification's, judged at the slow corner (1.08 V,
125 C, 5% OCV), with hold also at the fast corner. Figures from
``release-1.0`` are of the released layouts of both revisions, and every
other figure names its run.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Target
     - Limit
     - Base
     - Pile-up
   * - Setup slack, ``func``, slow
     - 0 ns at 6.237 ns
     - +0.326 ns
     - +0.115 ns
   * - Setup slack, ``shift``, slow
     - 0 ns at 40 ns
     - +2.877 ns
     - +2.217 ns
   * - Hold slack, slow
     - 0 ns
     - +0.183 ns
     - +0.243 ns
   * - Hold slack, fast
     - 0 ns
     - +0.049 ns
     - +0.050 ns
   * - Jet latency
     - at most 14 cycles
     - 11 cycles (signoff-01)
     - 11 cycles (pileup-function)
   * - Fragment interval, suppression off
     - at most 160 cycles
     - 59 cycles (signoff-01)
     - 59 cycles (pileup-function)
   * - Cells, synthesis
     - about 95,000 planned
     - 96,624 (route-06)
     - 108,379 (route-06)
   * - Cells, final layout
     -
     - 130,124
     - 149,431
   * - Hold cells
     -
     - 2,715
     - 2,634
   * - Outline
     - about 1.4 : 1, fixed at RTL freeze
     - 2815.20 um x 2018.52 um
     - the same
   * - Pins and pin order
     - as the base
     -
     - identical (handoff-01)
   * - Utilization of the netlist at start
     - 63% final netlist, base near 58%
     - 60.6%
     - 63.0%
   * - Utilization, final layout
     -
     - 67.4%
     - 71.5%
   * - ``core_clk`` latency and skew at sign-off, slow
     -
     - 2.270 ns, 0.260 ns
     - 2.289 ns, 0.235 ns
   * - Port register skew, slow
     - 0.5 ns
     - 0.111 ns
     - 0.113 ns
   * - Static IR drop, worse rail
     - 3% per rail
     - 1.97 mV (0.16%)
     - 1.86 mV (0.16%)
   * - Power, workload, typical corner
     -
     - 111.4 mW
     - 116.8 mW
   * - Router violations, DRC, LVS
     - none
     - none
     - none
