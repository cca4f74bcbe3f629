Jet finder and readout slice interface
=======================================

The block ``jfr_slice`` finds jets in 5 eta by 16 phi calorimeter towers once
per bunch crossing (BC) and reads out the events that the level-1 trigger
accepts. A BC lasts four ``core_clk`` cycles. Each BC brings a frame of 126
ten-bit tower energies (the core and a halo of one tower on every side), and
11 cycles after the last tower word the slice sends the eight highest jets of
that BC. On an
accept it copies three timeslices of core towers and the jet list of the named
BC into a derandomizer of eight events and streams them as a fragment of
64-bit words. Configuration and status sit behind an AXI4-Lite slave on
``axi_clk``.

This document states what is seen at the ports and registers. The block comes
in two revisions, the base and the pile-up revision. Everything below applies
to both unless a paragraph is marked as the pile-up revision. Release 1.1 adds
the counter clear to both revisions (see `Counter clear`_). Release 1.0 has no
``COMMAND`` register, and its ``ID`` reads a release field of 0. Where a
sentence below names the core reset as the start of a count, release 1.1 also
starts the count at a clear. Release 1.2 adds spare cells and changes nothing
that the ports or registers show. Release 1.3 makes ``DROPPED_BCS`` saturate
(see `Saturation of DROPPED_BCS`_) and reads a release field of 3 in ``ID``;
it keeps the counter clear, and nothing else changes.

Eta rows
--------

The number of eta rows is the constant ``ETA_ROWS`` of the package
``jfr_pkg``. It can be 5 to 8, and the block is built with ``ETA_ROWS`` = 5.
The sizes below follow from it, and the rest of this document states their
values at 5 rows.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Quantity
     - Rule
     - At 5 rows
   * - Frame
     - (``ETA_ROWS`` + 2) x 18 towers
     - 7 x 18 = 126 towers
   * - Towers per bus word
     - ceil(18 x (``ETA_ROWS`` + 2) / 4)
     - 32
   * - ``tower_data`` width
     - 10 bits per tower place
     - 320 bits
   * - Core towers
     - 16 x ``ETA_ROWS``
     - 80
   * - Halo rows
     - core rows -1 and ``ETA_ROWS``
     - -1 and 5
   * - Blocks and candidates
     - 8 per block row, ceil(``ETA_ROWS`` / 2) block rows, the last one eta
       row high when ``ETA_ROWS`` is odd
     - 24 in 3 block rows
   * - Timeslice words, suppression off
     - ceil(16 x ``ETA_ROWS`` / 6)
     - 14
   * - Fragment words, suppression off
     - 3 x timeslice words + 5
     - 47
   * - Row thresholds
     - ``ROW_THRESHOLD`` 0 to ``ETA_ROWS`` - 1
     - 0 to 4
   * - ``ID[7:0]``
     - ``ETA_ROWS``
     - 5

Ports
-----

Port budgets count from the mean clock arrival at the port registers. Every
input is taken into a register at its edge of the die, and every output comes
straight from a register, with the exception of the ready inputs, which drive
the hold enable of their output register.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 8 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - 160.32 MHz (6.237 ns)
   * - ``axi_clk``
     - in
     - 1
     -
     - north
     - 80.16 MHz (12.475 ns)
   * - ``core_reset_n``
     - in
     - 1
     - asynchronous
     - north
     - active low
   * - ``axi_reset_n``
     - in
     - 1
     - asynchronous
     - north
     - active low
   * - ``tower_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - 2.5 ns input delay
   * - ``tower_first``
     - in
     - 1
     - ``core_clk``
     - west
     - 2.5 ns input delay
   * - ``tower_data``
     - in
     - 320
     - ``core_clk``
     - west
     - 2.5 ns input delay
   * - ``jet_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - 2.8 ns output delay
   * - ``jet_first``
     - out
     - 1
     - ``core_clk``
     - east
     - 2.8 ns output delay
   * - ``jet_data``
     - out
     - 40
     - ``core_clk``
     - east
     - 2.8 ns output delay
   * - ``readout_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - 2.8 ns output delay
   * - ``readout_last``
     - out
     - 1
     - ``core_clk``
     - east
     - 2.8 ns output delay
   * - ``readout_data``
     - out
     - 64
     - ``core_clk``
     - east
     - 2.8 ns output delay
   * - ``readout_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - 2.8 ns input delay
   * - ``l1_accept``
     - in
     - 1
     - ``core_clk``
     - north
     - 3.1 ns input delay
   * - ``bc_reset``
     - in
     - 1
     - ``core_clk``
     - north
     - 3.1 ns input delay
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - north
     - 6.2 ns input delay
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - north
     - 6.2 ns output delay
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - north
     - 6.2 ns input delay
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - north
     - 6.2 ns input delay
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - north
     - 6.2 ns output delay
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - north
     - 6.2 ns input delay
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - north
     - 6.2 ns input delay
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - north
     - 6.2 ns output delay
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - north
     - 6.2 ns input delay
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - north
     - 6.2 ns output delay
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - north
     - 6.2 ns input delay
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - north
     - 6.2 ns output delay
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - north
     - 6.2 ns input delay
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - north
     - 6.2 ns output delay
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - north
     - 6.2 ns input delay
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - north
     - 6.2 ns output delay
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - north
     - 6.2 ns output delay
   * - ``scan_enable``
     - in
     - 1
     - static in each mode
     - south
     - set by mode
   * - ``test_mode``
     - in
     - 1
     - static in each mode
     - south
     - set by mode
   * - ``scan_in``
     - in
     - 16
     - shift clocks
     - south
     - 12 ns (30% of the 40 ns shift period)
   * - ``scan_out``
     - out
     - 16
     - shift clocks
     - south
     - 12 ns (30% of the 40 ns shift period)

Chains 0 to 14 (``scan_in[14:0]``, ``scan_out[14:0]``) are clocked by
``core_clk`` and chain 15 by ``axi_clk``. In functional operation
``scan_enable`` and ``test_mode`` are held at 0. The block has 577 pins.

Clocks and resets
-----------------

``core_clk`` runs at 160.32 MHz, four times the bunch clock. ``axi_clk`` runs at
80.16 MHz and is synchronous to it, with its rising edges on every second
rising edge of ``core_clk``. Paths between the two domains are timed as
related clocks and carry no synchronizer.

Each reset pin is asynchronous and active low. In its own domain it produces
two resets. The local reset asserts as soon as the pin falls and releases on
the second clock edge that samples the pin high. The synchronous reset follows
the pin two clock edges late in both directions and acts on the clock edge. Every
register that the other domain reads uses the synchronous reset: the
configuration registers on the AXI side, which the core's shadow registers
read, and the status counters in the core, which the AXI read path reads. In
release 1.1 every register that carries the counter clear uses it as well, the
request on the AXI side and each register in the core that holds the clear
until a counter takes it.
A reset edge therefore changes such a register only at a clock edge, and every
path between the domains stays a timed path. All other registers use the
local reset.

Both resets release on the same clock edge, the second edge that samples the
pin high. Counting from the first edge that samples the pin high, the third
``core_clk`` edge is the first at which ``tower_valid``, ``tower_first``,
``tower_data``, ``l1_accept``, ``bc_reset`` and ``readout_ready`` are taken.
On the AXI side the ready outputs are loaded at the third ``axi_clk`` edge, so
they are high from the cycle that follows it, and the fourth edge is the first
at which a transfer can be taken.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``core_reset_n`` must be low for at least 4 ``core_clk`` cycles, and
``axi_reset_n`` for at least 4 ``axi_clk`` cycles (8 ``core_clk`` cycles).
The four cycles are counted as follows:

1. The pin is asynchronous, so the edge next to its fall may sample either
   level.
2. The synchronous reset needs two further edges to pass the two stages of the
   synchronizer.
3. One more edge loads the reset values into the registers on the synchronous
   reset.

With that length every register of the domain holds its reset value before the
pin rises, whatever the alignment of the pin to the clock. The local reset
then covers the whole low time and the two edges of the release.

Core reset alone
~~~~~~~~~~~~~~~~

When ``core_reset_n`` falls, all trigger and readout state is cleared. The
slot counter stops until the next ``tower_first`` (see `Slots`_).
``jet_valid``, ``jet_first``, ``readout_valid`` and ``readout_last`` go low at
once. The derandomizer is emptied, a fragment in progress is abandoned without
its trailer, the received bits of the latency ring and the jet history are
cleared, and the event number returns to 0. While the core is in reset the
tower bus, ``l1_accept``, ``bc_reset`` and ``readout_ready`` are ignored, and
an accept pulse during the reset gets no event number.

The AXI side keeps running. The status registers (``OCCUPANCY``,
``DROPPED_ACCEPTS``, ``EVENT_COUNT``, ``DROPPED_BCS``) take their reset value
at the third ``core_clk`` edge that samples ``core_reset_n`` low. A read that
executes after that edge returns 0 until the counters move again after the
release, and a read that executes at it or earlier can return the value from
before the reset. Writes to the configuration registers complete as usual. While slots are not running the
core loads its shadow registers in every cycle, so the configuration written
during a core reset is in force from the first slot after it.

AXI reset alone
~~~~~~~~~~~~~~~

When ``axi_reset_n`` falls, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` go low at once. A
transaction in progress is abandoned and gets no response. The configuration
registers return to their reset values at the third ``axi_clk`` edge that
samples the pin low.

The core keeps running and takes the reset values at its next shadow load.
Every slot that starts, and every accept that arrives, 12 ``core_clk`` cycles
or more after ``axi_reset_n`` falls uses the reset configuration. Before that
point the core uses the old or the reset value, one of them for each slot and
each accept. The status counters are not affected.

The two resets can be asserted and released in any order and at any time
relative to each other. Each then acts on its own domain as above.

Tower bus
---------

A frame holds 7 by 18 towers. Tower index i = 18 x eta + phi counts in frame
coordinates (eta 0 to 6, phi 0 to 17). The core tower (e, p), with e from 0 to
4 and p from 0 to 15, is the frame tower (e + 1, p + 1). Frame rows 0 and 6
and frame columns 0 and 17 are the halo.

A frame arrives as four words on four consecutive cycles with ``tower_valid``
high, and ``tower_first`` marks word 0. Word k (k from 0 to 3) carries towers
32k to 32k + 31, and tower j of a word sits in ``tower_data[10j+9:10j]``.
Word 3 carries towers 96 to 125 in places 0 to 29. Its places 30 and 31
(``tower_data[319:300]``) hold no tower. The source drives them to zero and
the slice ignores them.

Slots
~~~~~

A slot is four ``core_clk`` cycles, called phases 0 to 3. The phase counter is
started by the first port cycle with ``tower_valid`` and ``tower_first`` both
high after a core reset. That cycle is phase 0 of slot 0, and from then on the
counter runs freely. A later ``tower_first`` in another phase does not move
it. Slots are running from the port cycle after the starting cycle until the
next core reset.

A slot is received when ``tower_valid`` is high in all four of its phases,
``tower_first`` is high in phase 0 and ``tower_first`` is low in phases 1 to 3.
A slot in which ``tower_valid`` was high in any phase but which is not received
is a dropped BC, and it increments ``DROPPED_BCS`` (16 bits; wrapping in
releases 1.0 to 1.2, saturating at 0xFFFF in release 1.3). A slot
with ``tower_valid`` low in all four phases is empty and is not counted. An
unreceived slot, dropped or empty, produces no jet words, and its towers and
jet list read out later as not received (see `Fragments`_).

In the rest of this document T stands for the port cycle of phase 3 of a slot,
which carries word 3 of a received frame.

BC identifier
~~~~~~~~~~~~~

Each slot has a 12-bit BC identifier. Slot 0 after a core reset has identifier
0, and every later slot has the identifier of the slot before it plus one,
modulo 4096. A ``bc_reset`` pulse in port cycle b sets to 0 the identifier of
the first slot whose phase-0 port cycle comes after b, and the count goes on
from there. A pulse in phase 3 of a slot acts on the slot that starts in the
next cycle, and a pulse in the starting cycle of slot 0 acts on slot 1. A
pulse before the starting cycle leaves slot 0 at 0. Unreceived slots advance the identifier
like received ones. The identifier appears only in fragment headers.

Jets
----

Window sums
~~~~~~~~~~~

For each core position (e, p) the window sum S(e, p) is the 14-bit sum of the
3 x 3 frame towers centred on core tower (e, p). Its largest value is
9 x 1023 = 9207.

The seed test compares S with its eight neighbours. A neighbour outside the
core (core rows -1 and 5, core columns -1 and 16, and the four corners) is
compared by its partial sum, the sum of the towers of its window that the frame
holds:

* a neighbour in core row -1 or 5 at a core column from 0 to 15 has a partial
  sum over 2 rows by 3 columns (the halo row and the core row next to it),
* a neighbour in core column -1 or 16 at a core row from 0 to 4 has a partial
  sum over 3 rows by 2 columns,
* a corner neighbour, such as (-1, -1), has a partial sum over 2 by 2 towers.

Seed rule
~~~~~~~~~

Core position (e, p) is a seed when all of the following hold:

* S(e, p) >= ``SEED_THRESHOLD``,
* S(e, p) > S(e+1, p-1), S(e+1, p), S(e+1, p+1) and S(e, p+1),
* S(e, p) >= S(e-1, p-1), S(e-1, p), S(e-1, p+1) and S(e, p-1).

For two neighbouring positions one of them is in the strict set of the other,
so two neighbours are never both seeds. Each block of positions therefore
holds at most one seed. A block is p in {2j, 2j + 1} and e in {0, 1}, {2, 3}
or {4}, so the last block row is one eta row high and there are 24 blocks.

Candidates and ranking
~~~~~~~~~~~~~~~~~~~~~~

Each block gives one 20-bit candidate. It is 0 when the block holds no seed,
and otherwise carries the energy min(S, 8191) in bits [19:7] and the position
{e[2:0], p[3:0]} in bits [6:0]. The jet list is the eight highest of the 24
candidates by energy, with equal energies ordered by the lower position value
first. Ranks that find no seed are 0. Because the smallest legal seed
threshold is 1, no real jet has energy 0.

Jets at slice edges
~~~~~~~~~~~~~~~~~~~

Slices tile the detector, and each slice sees one halo row or column of each
neighbour. A partial sum is at most the neighbour's full sum, so a
seed that the rule finds on a global tower map is also found by the slice that
holds it in its core. An isolated deposit on a slice edge gives one jet in one
slice.

A slice can report a seed at a core edge position x that the global rule
rejects, when the position that rejects it globally is a neighbour y across
the edge whose partial sum is below its full sum. That needs energy in y's
window beyond the halo, in the row or column that x's slice does not see.
The cases in which two adjacent slices both report a jet, x in slice A and y
in slice B, are listed below. In each, y is in the strict set of x (for
example y one row above x across an eta edge), P_A(y) is y's partial sum in A
and P_B(x) is x's partial sum in B, and x and y pass their other compares.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Both slices report a jet when
   * - Equal full sums straddling the edge, S(x) = S(y)
     - y's window has energy beyond A's halo, so P_A(y) < S(x). B keeps y by
       the non-strict compare, A keeps x by the strict compare against the
       partial sum.
   * - y higher, S(x) < S(y)
     - y's energy lies mostly beyond A's halo, so that P_A(y) < S(x).
   * - x higher, S(x) > S(y)
     - x's energy lies mostly beyond B's halo, so that P_B(x) <= S(y).
   * - Diagonal neighbours across a corner of four slices
     - as above, with the 2 x 2 partial sum of the diagonal neighbour.

A single tower gives one jet, and so does any deposit confined to the two
rows or columns next to the edge, which both slices see.

Jet output
~~~~~~~~~~

Every received slot gives four jet words on four consecutive cycles with
``jet_valid`` high, and ``jet_first`` marks word 0. Word w carries rank 2w in
``jet_data[19:0]`` and rank 2w + 1 in ``jet_data[39:20]``. Word 0 is on the
port in cycle T + 11 of its slot. Unreceived slots give no words, so
``jet_valid`` is low in the four cycles that such a slot would use.
``jet_data`` carries no meaning while ``jet_valid`` is low.

The jet latency is the number of ``core_clk`` cycles from the port cycle of
tower word 3 to the port cycle of jet word 0. It is 11 in the base revision
against a limit of 14. The testbench reports it as
``FIGURE jet_latency_cycles``.

Accepts
-------

Named slot and event number
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port cycle in which ``l1_accept`` is high is one accept pulse. A pulse in
port cycle c belongs to the slot A that contains c, and it names slot
N = A - L, where L is the latency setting in slots.

Every pulse outside core reset takes the next event number (24 bits, wrapping),
whether it is stored or dropped. The first pulse after a core reset gets 0,
and ``EVENT_COUNT`` holds the number of pulses since the core reset, which is
also the next event number.

Drop rules
~~~~~~~~~~

A pulse is dropped when one of the following rules holds. The rules are
checked in this order, and the first that holds gives the reason:

1. Slots are not running. This includes a pulse in the starting cycle of slot 0.
2. Spacing. The previous pulse came in slot A_prev with A - A_prev < 4,
   whether that pulse was stored or dropped. A pulse dropped under rule 1
   has no slot and is not a previous pulse for this rule.
3. Full. All eight derandomizer slots are occupied in cycle c.
4. Range or late. L < 4 or L > 84, or S + 8 > N + 128, where S is the slot in
   which the copy would start (below).

A dropped pulse increments ``DROPPED_ACCEPTS`` (32 bits, wrapping). The next
stored event's header sets its drop flag and carries the number of pulses
dropped since the previous stored event, or since the core reset, saturated at
255. A pulse on two consecutive cycles is two pulses, and the second is dropped
by rule 2.

Copy timing
~~~~~~~~~~~

A stored accept copies the three timeslices N - 1, N and N + 1 and the jet
list and BC identifier of slot N. Copies run one at a time in accept order.
Each takes exactly 9 slots and starts at a slot boundary, in slot
S = max(A + 1, E_prev + 1), where E_prev = S_prev + 8 is the last slot of the
previous stored accept's copy. A dropped accept does not occupy the copy
engine. The jet list and BC identifier of slot N are taken in the cycle of the
accept, so a copy that waits behind others still carries its own slot's jets.

Supported latency range
~~~~~~~~~~~~~~~~~~~~~~~

The late rule keeps an accept when its copy ends at slot N + 128 or earlier,
that is when L <= 128 - (E - A), where E = S + 8 is the copy's last slot.
E - A is largest in a burst of stored accepts at the minimum spacing of 4 slots
that finds the copy engine idle:

.. list-table::
   :header-rows: 1

   * - Accept i
     - A
     - S
     - E
     - S - A
     - E - A
     - Largest L kept
   * - 0
     - 0
     - 1
     - 9
     - 1
     - 9
     - 119
   * - 1
     - 4
     - 10
     - 18
     - 6
     - 14
     - 114
   * - 2
     - 8
     - 19
     - 27
     - 11
     - 19
     - 109
   * - 3
     - 12
     - 28
     - 36
     - 16
     - 24
     - 104
   * - 4
     - 16
     - 37
     - 45
     - 21
     - 29
     - 99
   * - 5
     - 20
     - 46
     - 54
     - 26
     - 34
     - 94
   * - 6
     - 24
     - 55
     - 63
     - 31
     - 39
     - 89
   * - 7
     - 28
     - 64
     - 72
     - 36
     - 44
     - 84

In general S_i - A_i = 1 + 9i - 4i = 1 + 5i and E_i - A_i = 9 + 5i. A run of
back-to-back copies holds its derandomizer slots, because the fragment builder
yields the derandomizer to the copies and none of those fragments can finish
during the run. The eighth accept of a run finds seven slots occupied, so a
ninth cannot join it and E - A is at most 9 + 5 x 7 = 44. Larger spacing only
lowers it. The supported latency range is therefore 4 to 84 slots, and within
it no stored accept is dropped late. Since the range rule already drops every
accept with L > 84, the late rule does not fire in this design. It is kept as
the rule that defines the range.

Derandomizer occupancy
~~~~~~~~~~~~~~~~~~~~~~

A derandomizer slot is occupied from the port cycle of its accept up to the
cycle before the trailer of its fragment is transferred (``readout_valid``,
``readout_ready`` and ``readout_last`` high). An accept in the cycle of that
transfer finds the slot free. ``OCCUPANCY`` reads the number of
occupied slots, 0 to 8.

Fragments
---------

Each stored accept gives one fragment of 64-bit words on ``readout_data``. A
word is transferred in a cycle with ``readout_valid`` and ``readout_ready``
both high. While ``readout_valid`` is high and ``readout_ready`` is low,
``readout_valid``, ``readout_data`` and ``readout_last`` hold.
``readout_valid`` may be low between words of a fragment. ``readout_last``
marks the trailer. Fragments leave in accept order.

A fragment is a header word, the timeslices N - 1, N and N + 1 in this order,
three jet words and a trailer.

Header
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:56]
     - 8'hA5
   * - [55:48]
     - slice identifier (``SLICE_ID``)
   * - [47:24]
     - event number of the accept
   * - [23:12]
     - BC identifier of slot N
   * - [11]
     - suppression on
   * - [10]
     - pile-up subtraction applied to slot N (0 when slot N was not received,
       and in the base revision)
   * - [9]
     - one or more accepts dropped since the previous stored event
   * - [8]
     - a timeslice or the jet list of slot N was not received
   * - [7:0]
     - accepts dropped since the previous stored event, saturated at 255

The fragment builder samples ``CONTROL[0]``, the row thresholds and
``SLICE_ID`` once, when it starts the header, and uses them for the whole
fragment. Bit [11] records the suppression mode.

The BC identifier is the one that slot N had. Each entry of the jet history
stores its own slot's identifier, so a ``bc_reset`` between slot N and the
accept does not change it. A named slot before slot 0 (N < 0 after a core
reset) has identifier 0.

Timeslices
~~~~~~~~~~

A timeslice holds the 80 core towers of one slot in the order t = 16e + p.
A timeslice whose slot was not received, including a slot before slot 0,
reads as 80 zero towers and sets header bit [8]. If slot N was not received
the jet words are 0 and bit [8] is set.

With suppression off a timeslice is 14 words. Word w holds towers 6w to
6w + 5, tower 6w + k in bits [10k+9:10k], and bits [63:60] are 0. Word 13
holds towers 78 and 79 in bits [19:0], and the rest is 0.

With suppression on a tower is kept when its energy is at least the threshold
of its eta row e (``ROW_THRESHOLD`` e). A threshold of 0 keeps every tower.
The timeslice starts with two presence-map words. Bit t of map word 0 is set
when tower t (0 to 63) is kept, and bit t - 64 of map word 1 when tower t (64
to 79) is kept. Bits [63:16] of map word 1 are 0. The kept towers follow in
order t, packed six to a word as above, and the last word is padded with
zeros. A timeslice with no kept tower
is the two map words alone. Zero towers of an unreceived timeslice go through
the same test.

Jet words and trailer
~~~~~~~~~~~~~~~~~~~~~

Jet word j (0 to 2) holds ranks 3j, 3j + 1 and 3j + 2 in bits [19:0], [39:20]
and [59:40]. Word 2 holds ranks 6 and 7, and its bits [59:40] are 0. Bits
[63:60] of every jet word are 0.

The trailer holds 8'h5A in [63:56], 0 in [55:48], the number of words of the
fragment including header and trailer in [47:32], and the CRC-32 of the words
from the header to the last jet word in [31:0].

The CRC is the IEEE 802.3 CRC-32 as zlib computes it (polynomial 0x04C11DB7 in
reflected form, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). Each word
enters as 8 bytes, least significant byte first, which in Python is
``zlib.crc32(b"".join(w.to_bytes(8, "little") for w in words))``.

Fragment length
~~~~~~~~~~~~~~~

With suppression off a fragment is 1 + 3 x 14 + 3 + 1 = 47 words. With
suppression on it is 1 + 3 x 2 + (kept-tower words) + 3 + 1, from 11 to 53
words.

As an example, slice identifier 0x03, event number 5, BC identifier 0x123,
suppression off, all towers 0 and no jets give the header
0xA503000005123000, 45 zero words and the trailer 0x5A00002FC599C6BD.

Throughput
~~~~~~~~~~

With suppression off and ``readout_ready`` held high, the slice must sustain
one accept every 160 ``core_clk`` cycles (40 slots) without a full drop. The
limit is judged on the testbench's workload run, in which accepts come in
bursts of one to four at or near the minimum spacing, one accept per 160
cycles on average. The run reports ``FIGURE event_cycles``, the mean number of cycles
between consecutive trailer transfers over the pairs whose later fragment's
accept came before the earlier trailer, and it must not exceed 160.

Registers
---------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. Registers are
word aligned and address bits [1:0] are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 40 20

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 16'h4A46, [15:12] release (0 for 1.0, 1 for 1.1 and 1.2,
       3 for 1.3), [11:8] revision (1 base, 2 pile-up), [7:0] eta rows (5)
     - 0x4A460105 (base), 0x4A460205 (pile-up); releases 1.1 and 1.2:
       0x4A461105 (base), 0x4A461205 (pile-up); release 1.3: 0x4A463105
       (base), 0x4A463205 (pile-up)
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] suppression enable, [1] pile-up enable (base: reads 0, write
       ignored)
     - 0x00000000
   * - 0x008
     - ``SEED_THRESHOLD``
     - RW
     - [13:0] seed threshold, a value of 0 is stored as 1
     - 0x00000020
   * - 0x00C
     - ``LATENCY``
     - RW
     - [6:0] latency L in slots
     - 0x00000028
   * - 0x010
     - ``SLICE_ID``
     - RW
     - [7:0] slice identifier
     - 0x00000000
   * - 0x014
     - ``COMMAND``
     - WO
     - [0] counter clear (release 1.1 and later), reads 0
     - 0x00000000
   * - 0x020 + 4r
     - ``ROW_THRESHOLD`` r (r = 0 to 4)
     - RW
     - [9:0] suppression threshold of eta row r
     - 0x00000000
   * - 0x034 to 0x03C
     - ``ROW_THRESHOLD`` 5 to 7
     - RO
     - none, as there is no such eta row
     - 0x00000000
   * - 0x040
     - ``OCCUPANCY``
     - RO
     - [3:0] occupied derandomizer slots
     - 0x00000000
   * - 0x044
     - ``DROPPED_ACCEPTS``
     - RO
     - [31:0] dropped accept pulses since core reset or clear
     - 0x00000000
   * - 0x048
     - ``EVENT_COUNT``
     - RO
     - [23:0] accept pulses since core reset or clear
     - 0x00000000
   * - 0x04C
     - ``DROPPED_BCS``
     - RO
     - [15:0] dropped BCs since core reset or clear; release 1.3 holds
       0xFFFF once it is reached (see `Saturation of DROPPED_BCS`_)
     - 0x00000000

Unused bits read 0 and writes to them are ignored. ``LATENCY`` stores any
value from 0 to 127 and reads it back, and a value outside 4 to 84 makes every
accept drop under rule 4. Byte strobes are honoured, so only the bytes with
``s_axi_wstrb`` set change. The rule for ``SEED_THRESHOLD`` applies to the
value after the strobes are merged. A write to a read-only register is
ignored with response OKAY (2'b00). A read of an unmapped address returns 0
with SLVERR (2'b10), and a write to one is ignored with SLVERR. The unmapped
addresses are 0x014 to 0x01C and 0x050 to 0xFFC in release 1.0, and 0x018 to
0x01C and 0x050 to 0xFFC in release 1.1.

In release 1.1 a read of ``COMMAND`` returns 0 with OKAY, and every write to
it responds OKAY. A write with ``s_axi_wdata[0]`` and ``s_axi_wstrb[0]`` both
set is a counter clear. Any other write to ``COMMAND`` does nothing.

Transactions
~~~~~~~~~~~~

Writes and reads are handled independently, and one write and one read can
execute in the same cycle. The slave takes write addresses and write data
independently and in either order, and it can take a second address or data
word before the first write has responded. ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are registered, and the master must
wait for them. Writes execute one at a time in order, and so do reads.

A write executes at the ``axi_clk`` edge at which ``s_axi_bvalid`` rises. That
edge comes at most 2 cycles after the later of its address and data transfers, or
after the transfer of the previous write's response if that is later. A read
executes at the edge at which ``s_axi_rvalid`` rises, at most 2 cycles after its
address transfer or after the previous read's response if that is later, and
returns the register value as it was just before that edge. A read and a write
that execute at the same edge on one address therefore return the old value,
and a read that executes at a later edge returns the new one. Responses are in
order on each channel. ``s_axi_bready`` and ``s_axi_rready`` hold the response
registers directly, so a response is held until taken and is never repeated.

A status register returns every event whose port cycle ends at least 6
``core_clk`` cycles before the read executes. Events in the last 6 cycles may
or may not be included. The event of a dropped BC is its phase-3 port cycle,
and ``OCCUPANCY`` counts accepts and trailer transfers.

Configuration in the core
~~~~~~~~~~~~~~~~~~~~~~~~~

The core reads the configuration through shadow registers that load at slot
boundaries, and in every cycle while slots are not running. Let w be the first
``core_clk`` cycle in which the write's ``s_axi_bvalid`` is high. The write is
in force in the core from cycle w + 12 on:

* the seed threshold and the pile-up enable apply to every slot whose phase-0
  port cycle is w + 12 or later,
* the latency applies to every accept pulse in cycle w + 12 or later,
* the suppression enable, the row thresholds and the slice identifier apply to
  the fragment of every accept pulse in cycle w + 12 or later.

Before that point either value may be used, but one slot uses one value for
all its seed tests and one fragment uses one setting throughout. A write that
executes during a core reset is in force from the first slot after the reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Read and write of one register executing at the same edge
     - The read returns the old value.
   * - Write address and write data in different cycles
     - The write executes after both have been taken, in either order.
   * - Write while a fragment streams
     - The fragment keeps the setting sampled at its header.
   * - Configuration write while slots run
     - In force from cycle w + 12 as above. Accepts already stored keep their
       named slot and their copy.
   * - Accept while the copy engine is busy
     - The accept is queued, and its copy starts in slot
       max(A + 1, E_prev + 1).
   * - Accept while all eight derandomizer slots are occupied
     - Dropped under rule 3, counted and flagged.
   * - Accept in the cycle in which a trailer frees a slot
     - The accept finds the slot free.
   * - Two accept pulses less than 4 slots apart
     - The later one is dropped under rule 2. Both take event numbers.
   * - Accept before slots run, or in the starting cycle
     - Dropped under rule 1, counted, with an event number.
   * - ``tower_first`` in a phase other than 0
     - The phase counter holds its phase, and the slot counts as a dropped BC
       unless ``tower_valid`` is low in all four of its phases.
   * - ``bc_reset`` near a slot boundary
     - It acts on the first slot whose phase 0 comes after the pulse's
       cycle.
   * - Core reset during a fragment
     - ``readout_valid`` goes low at once and the fragment ends without its
       trailer. The first fragment after the reset starts with a header.
   * - Core reset during a status read
     - The read returns 0, or the old value if it executes at or before the
       third edge of the reset.
   * - AXI reset during a transaction
     - The transaction is abandoned without a response, and the configuration
       returns to its reset values.
   * - AXI reset while the core runs
     - The core uses the reset configuration from 12 cycles after the pin
       falls.
   * - Accept, towers or ``readout_ready`` during core reset
     - Ignored. No event number is taken.
   * - Counter clear and events near its boundary (release 1.1)
     - Split at port cycle C, whatever the counter (see `Counter clear`_).
   * - Counter clear and a status read (release 1.1)
     - Old run up to the next ``axi_clk`` edge after the clear's execution
       edge, new run from the second.
   * - Counter clear and a write to ``CONTROL`` issued back to back (release 1.1)
     - Both take effect in their order. The clear changes no configuration,
       and the ``CONTROL`` write is in force from cycle w + 12 of its own
       write.
   * - Two counter clears back to back (release 1.1)
     - Each starts a new run at its own boundary.
   * - Counter clear and either reset (release 1.1)
     - The clear is whole or has no effect, as below.

Counter clear
-------------

This section applies to release 1.1 and later releases of both revisions. Run control clears the
counters of every slice at the start of a run, without a core reset, by
writing 0x1 to ``COMMAND``. The clear starts a new run for four counts: the
event number (and ``EVENT_COUNT``), ``DROPPED_ACCEPTS``, ``DROPPED_BCS`` and
the header's count of accepts dropped since the previous stored event.
Nothing else changes. The configuration registers, ``OCCUPANCY``, the slot
counter, the BC identifier, the latency ring, the jet history, the
derandomizer and the fragment builder carry on as before. Events that already
have an event number keep it, and fragments in the derandomizer or on the
readout port are sent unchanged.

Boundary
~~~~~~~~

The clear executes at the ``axi_clk`` edge at which its ``s_axi_bvalid``
rises. The ``core_clk`` cycle that starts at that edge is cycle w, as in
`Configuration in the core`_, and the new run begins with port cycle C = w.
Every event in port cycle C or later belongs to the new run, and every earlier
one to the old run, whatever the depth of the pipeline that counts it. Every
register in the core that holds the clear until a counter takes it is on the
core's synchronous reset:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Count
     - After the clear
   * - Event number, ``EVENT_COUNT``
     - The first accept pulse in cycle C or later takes event number 0, the
       next 1, and so on. ``EVENT_COUNT`` counts the pulses in cycle C or
       later.
   * - ``DROPPED_ACCEPTS``
     - Counts the dropped pulses in cycle C or later.
   * - ``DROPPED_BCS``
     - Counts the dropped BCs whose event, the phase-3 port cycle, is C or
       later.
   * - Header bits [9] and [7:0]
     - A stored event whose pulse is in cycle C or later counts the pulses
       dropped in cycle C or later since the previous stored event. The first
       stored event of the new run counts those since C. A stored event of
       the old run keeps the count of the old run.

For example, with pulses dropped in cycles C - 1 and C and a pulse stored in
cycle C + 64, ``DROPPED_ACCEPTS`` reads 1 and the stored event's header
carries bit [9] set and a count of 1. A pulse in cycle C - 1 takes the next
event number of the old run. A pulse in cycle C takes event number 0.

Reads near the clear
~~~~~~~~~~~~~~~~~~~~

A status read that executes at the clear's execution edge or at the next
``axi_clk`` edge returns the count of the old run. A read that executes at the
second ``axi_clk`` edge after the clear's execution edge or later returns the
count of the new run. The 6-cycle rule of `Transactions`_ holds within the run
that the read returns. A read of the old run returns every event of the old
run whose port cycle ends at least 6 cycles before the read executes, and may
miss later ones. A read of the new run returns only events of the new run,
every one whose port cycle ends at least 6 cycles before the read executes.
``OCCUPANCY`` is not a count of the run and is not changed by the clear.

Clears across slices
~~~~~~~~~~~~~~~~~~~~

Each slice has its own AXI port, so the clears of different slices execute in
different cycles and their boundaries differ. An accept between the earliest
and the latest boundary takes a number of the new run in some slices and of
the old run in others, and every later event number then differs by a fixed
offset between them. Event numbers stay equal across slices only if no
``l1_accept`` arrives from the earliest slice's port cycle C to the latest
one's. Run control must therefore hold accepts off from before the first
clear until the last slice has returned its write response.

Back-to-back clears
~~~~~~~~~~~~~~~~~~~

A write executes only when the previous write's response has been
transferred, so two clears execute at least two ``axi_clk`` cycles apart. Each starts a new
run at its own port cycle C. The events between the two boundaries are
counted by the first new run and are dropped from the counts at the second.

Clear and reset
~~~~~~~~~~~~~~~

The clear crosses from the AXI side to the core through registers on the
synchronous reset of each domain, so a reset never clears part of a counter.

* The outcome of an AXI reset is set by the ``axi_clk`` cycle in which
  ``axi_reset_n`` falls. If it falls in the cycle that ends at the clear's
  execution edge, the clear may be carried out or not, and
  ``s_axi_bvalid`` may rise for less than a cycle or not at all, because the
  AXI buffers see the asynchronous reset at different times. If it falls
  later, the clear is carried out, and its response is lost with the rest of
  the AXI state. If it falls earlier, the write is abandoned and the clear has
  no effect. In every case the clear is whole or has no effect, which only
  later reads of the counters and later headers show.
* A clear that executes while the core is in reset, or so soon after the
  reset ends that C comes before the first port cycle that the core takes
  (see `Clocks and resets`_), leaves the counters as the reset alone does:
  they count from that first port cycle.
* A core reset that begins during a clear sets every counter to 0 as
  described in `Core reset alone`_. A status read that executes before the
  reset reaches the counters returns the count of the old run or of the new
  run by the rule above, and a read after it returns 0. Since all the
  registers of the clear are on the synchronous reset, no read returns one
  counter cleared by the clear and another not.
* A clear in the first cycle in which the AXI side takes a transfer after an
  AXI reset behaves as any other clear.

Saturation of DROPPED_BCS
-------------------------

This section applies to release 1.3 of both revisions. In releases 1.0 to 1.2
``DROPPED_BCS`` wraps, so 65,536 dropped BCs (1.64 ms of lost alignment at
40.08 MHz) read as none. In release 1.3 the count saturates. Run control can
tell the two apart by the release field of ``ID`` (3 in release 1.3).

* Each dropped BC adds 1 to the count up to 0xFFFF. Once the count reads
  0xFFFF it holds that value, whatever further BCs are dropped, until a core
  reset or a counter clear. The 65,535th dropped BC since the start of the
  count makes it 0xFFFF; every later one leaves it there.
* A core reset sets the count to 0 at saturation as at any other value (see
  `Core reset alone`_), and the count then starts again from 0.
* A counter clear keeps its meaning of `Boundary`_ at saturation: the new run
  counts the dropped BCs whose phase-3 port cycle is C or later. A dropped BC
  whose phase-3 port cycle is C itself, the clear's own cycle, therefore counts
  1 after the clear, although the old run's count was 0xFFFF. A dropped BC
  whose phase-3 port cycle is before C belongs to the old run.
* The rules of `Reads near the clear`_ hold unchanged: a read of the old run
  returns 0xFFFF once the old run has saturated.
* No other count changes. ``EVENT_COUNT`` and ``DROPPED_ACCEPTS`` count as in
  release 1.1, and the header's count of dropped accepts saturates at 255 as
  before.

In register terms, with ``clear`` high in the core cycle that takes the clear
and ``drop`` high in the phase-3 cycle of a dropped BC, the count after a core
cycle is ``(clear ? 0 : count) + (drop && (clear || count != 16'hFFFF))``, on
16 bits.

Pile-up revision
----------------

This section applies to the pile-up revision only. In the base revision
``CONTROL[1]`` reads 0 and header bit [10] is 0.

When ``CONTROL[1]`` is set, each core window sum loses
floor(9 x R(e) / 16) before the seed test and the energy, and the result is
clamped at zero. R(e) is the sum of the 16 core towers of the window's centre
row e in the previous slot (slot count minus one), and it is 0 when that slot
was not received or does not exist. The multiplication comes before the
division. For example R = 15 and S = 100 give 100 - floor(135 / 16) = 92.

Partial sums of neighbours in core rows -1 and 5, corners included, lose the
offset of the core row beside them (row 0 for row -1, row 4 for row 5),
clamped at zero. The slice does not see the mean of a halo row, and an
uncorrected partial sum would beat every corrected sum on core rows 0 and 4,
so an edge deposit would give a jet in neither slice. Partial sums of
neighbours in core columns -1 and 16 at core row e lose the same
floor(9 x R(e) / 16), clamped at zero. The candidate energy is
min(S', 8191) of the corrected sum S'. Header bit [10] is set when the
subtraction applied to slot N, so the jet history keeps the enable of each
slot beside its jet list.

The pile-up revision keeps the base timing. Word 0 of the jets is on the port
in cycle T + 11 whether the enable is set or not, and the jet list reaches the
readout in the same cycle as in the base.
