Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and it was read a second time on the same basis
(rows S1 to S5). Each row below
is a fault that was shown with a concrete case, the change that the plan or
the specification took, and the test or run that covers it. Testbench runs are
named by their ``+test=`` plusarg, and a row is covered when that run passes.
The SRAM read-spacing assertions are on in every run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the largest latency, two accepts 4 slots apart. The second copy
       starts 5 slots after its accept, when the history entry of its BC has
       already been overwritten, and its fragment carries another BC's jets
       without a flag.
     - high
     - The named history entry is read in the accept's own cycle into a
       160-bit register and written into the derandomizer slot before the
       next accept can be stored. The history depth covers the largest
       latency.
     - ``burst_latency``: eight accepts at the minimum spacing at latency 84,
       every jet list checked against the model.
   * - R2
     - Eight accepts 16 cycles apart with the builder streaming. Copies get
       every second derandomizer cycle, the eighth starts 77 slots after its
       accept, and at a latency of 50 the ring has already overwritten its
       rows. The plan's check named the oldest row, while the last row read
       binds.
     - high
     - Copies have priority over the builder (36 + 51 cycles fit in 160). The
       latency range is derived from the last row read in the worst burst,
       4 to 84 slots, and an accept whose rows would be overwritten before
       its copy ends is dropped, counted and flagged.
     - ``burst_latency`` at latency 84 with every tower checked, and
       ``late_accept`` at 85, just past the range, where the accepts are
       dropped, counted and flagged in the next stored header.
   * - R3
     - ``readout_ready`` falls while word 10 is valid. A builder that sees
       ready only through a register moves past word 10 and later sends it
       twice. ``s_axi_bready`` and ``s_axi_rready`` fail the same way.
     - high
     - Each ready input drives the hold enable of its output register
       directly, about 2.9 ns after the 2.8 ns budget. A skid buffer of three
       words sits behind the readout output register.
     - ``backpressure``: random stalls on all three ready inputs, every word
       and response compared in order.
   * - R4
     - A ``tower_first`` one cycle early or late shifts the slot, so a ring
       write is lost or one SRAM is read on two consecutive cycles, which
       breaks the two-cycle read path.
     - medium
     - The slot counter runs freely from the first ``tower_first`` after core
       reset and is never moved by a later one. A BC out of phase is dropped
       and counted.
     - ``phase``: ``tower_first`` early and late, the dropped-BC count and the
       jets of the neighbouring BCs checked.
   * - R5
     - Suppression is switched on while a fragment streams. The next slot
       boundary loads it, so later timeslices of the same fragment are
       suppressed and the fragment cannot be parsed, although its CRC is
       right.
     - medium
     - The builder samples the suppression enable, the row thresholds and the
       slice identifier when it starts a header, and the header records the
       mode.
     - ``suppression_switch``: writes to the enable and the thresholds in the
       middle of fragments, every fragment parsed.
   * - R6
     - One tower in the core row of slice B next to slice A is A's halo. With
       outside neighbours treated as absent, both slices find a seed for the
       one deposit.
     - medium
     - Outside neighbours are compared by their partial sums over the halo,
       which are at most the full sums. The duplicates that remain are
       listed in the interface specification.
     - ``edges``: two adjacent slices cut from one global tower map, with
       edge and corner deposits, checked against the model on the global
       map.
   * - R7
     - Three compare-exchange levels in one cycle take 6.39 ns against
       6.237 ns before any wire.
     - medium
     - Two levels a stage, seven stages, latency 11 in both revisions (the
       pile-up offset is folded into the window-sum adders).
     - Placed timing of the netlist at the slow corner with the sort stages
       reported apart, and the latency figure of ``workload``.
   * - R8
     - Hold at the SRAM inputs needs up to 1.05 ns at the slow corner and
       0.4 ns at the fast one. About 860 pins are short by 0.3 to 0.7 ns.
     - medium
     - SRAM clock pins are taken early on the tree, the ring's write mask is
       tied, and the rest is mended with delay cells in the channels.
     - Hold at the slow and fast corners in the full sign-off, with the
       number of hold cells recorded.
   * - S1
     - Only ``axi_reset_n`` falls, just before the ``core_clk`` edge that
       loads the shadow registers. The configuration registers change at an
       untimed moment, so a shadow register can load a mix of the old and
       reset latency, and an accept then reads the wrong BC under a normal
       header. A core reset can corrupt status captured by an AXI read in the
       same way.
     - high
     - Every register that the other domain reads takes a synchronous reset,
       so a reset changes it only at a clock edge. The minimum reset lengths
       include the synchronizer cycles.
     - ``resets``: each reset alone in mid-traffic with an access in the first
       cycle after it, both at the minimum length and in each cycle of a
       transfer between the clocks, and the clock-domain crossing check of
       sign-off. Sign-off runs it from zeros. In release 1.1 ``make
       reset-runs`` repeats it from 32 random start states and the ``clear``
       run from 8 in each revision (run record "Reset runs from a random
       start state"). Release 1.0's bench fails from a random start, because
       no reset net falls before the first clock edge.
   * - S2
     - Latency 80, a collision in BC 3550 and ``bc_reset`` after BC 3563. The
       accept arrives when the counter reads 66, and subtracting the latency
       gives 4082 instead of 3550.
     - high
     - Each history entry stores its own slot's BC identifier, so the header
       carries the named slot's identifier whatever ``bc_reset`` did since. No
       spacing rule for ``bc_reset`` is needed.
     - ``workload``: ``bc_reset`` every 3564 slots and accepts within one
       latency after it, every header checked.
   * - S3
     - An empty or dropped slot leaves its ring rows from 128 slots earlier,
       and an accept soon after a restart names slots from before the core
       reset. Both are read out as towers without a mark.
     - high
     - A received bit per ring slot and a valid bit per history entry, cleared
       by core reset and written for every slot. Unreceived timeslices read out
       as zero towers and set the not-received flag.
     - ``phase`` with accepts naming dropped and empty slots, and ``resets``
       with accepts soon after the restart.
   * - S4
     - Two slices get the same accepts. Slice A is full and drops accept 9,
       slice B stores it. If only stored accepts are numbered, accept 10
       carries number 9 in A and 10 in B.
     - medium
     - The event number advances on every accept pulse outside core reset,
       dropped or stored.
     - ``backpressure`` with the readout stalled until the derandomizer is
       full, every event number checked.
   * - S5
     - A row sum of 15 and a window sum of 100 give 100, 92 or 91 depending on
       where the pile-up correction is rounded.
     - medium
     - The correction is floor(9 x R / 16), multiplication first, and the
       result is clamped at zero, in the specification, the model and the
       RTL alike.
     - ``workload`` of the pile-up revision with the enable set, checked
       against the model.
   * - P1
     - Pile-up on, a row sum of 16 or more in the previous slot, and one
       deposit on the last core row. Uncorrected halo-row partial sums beat the
       corrected core sums, so neither slice keeps the jet.
     - high
     - Halo-row partial sums lose the offset of the core row beside them, so
       each stays a lower bound on the neighbour's corrected sum under uniform
       pile-up. Found in the reference model before the pile-up RTL.
     - ``pileup`` run of the pile-up revision, with the edge sequence of the
       pile-up cases checked against the model.

Counter clear
-------------

The counter clear of release 1.1 was reviewed twice. The change request was
read against the release 1.0 specification and RTL before it was issued (rows
C1 to C5), and the specification of the change was then reviewed by one
reviewer who had the requirements, the specification and the change, before
the RTL patch was written (rows D1 to D5). The ``clear`` run is the
testbench's run of the release 1.1 revisions (in the pile-up revision it runs
beside ``pileup``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A clear decoded from the executing write comes from registers on the
       asynchronous AXI reset. ``axi_reset_n`` falls just before the core
       edge in the write's AXI cycle, and the 72 counter flip-flops see the
       clear at different times, so ``EVENT_COUNT`` 0x0004D2 can become
       0x000400.
     - high
     - The request crosses in an AXI-side register and a core-side register
       that makes a one-cycle clear, both on the synchronous reset, so a reset
       gives a whole clear or none.
     - ``clear``: each reset asserted at its minimum length in each cycle of
       the transfer, every counter read afterwards. Sign-off's ``crossings``
       on the layouts of release 1.1.
   * - C2
     - Accepts count at edge c + 2, dropped accepts at c + 3 and dropped BCs
       at T + 2. Clearing all counters at one edge splits a pulse dropped
       two cycles before the edge between the old and the new run.
     - medium
     - The clear is defined by port cycle C = w, and each counter is cleared
       at the edge that takes the events of cycle C, one edge later for
       ``DROPPED_ACCEPTS``.
     - ``clear``: accepts, dropped accepts and dropped BCs in every port
       cycle from C - 4 to C + 4, compared with the model.
   * - C3
     - The header's count of drops since the last stored event is cleared
       only by a core reset, so the first stored event of a new run carries
       the old run's drops while ``DROPPED_ACCEPTS`` reads 0.
     - medium
     - The clear zeroes that count at the same boundary.
     - ``clear``: drops and stores on both sides of the boundary, every
       header checked, and the count's saturation at 255 across a clear.
   * - C4
     - A clear bit in ``CONTROL`` would share byte 0 with the suppression and
       pile-up enables, so a clear written as 0x4 turns both off, and a
       read-modify-write is not atomic against another master.
     - medium
     - A write-only ``COMMAND`` register at the unmapped address 0x014.
     - ``clear``: a clear beside a write of ``CONTROL`` (0x1 base, 0x3
       pile-up), with the jets and headers that follow checked.
   * - C5
     - A new register on a gated leaf of the ``core_clk`` tree (the slot gate
       opens in phase 3 only) sees no edge in half of the phase alignments
       and loses the clear, while shift mode opens the gate and the scan
       check passes.
     - medium
     - Every new register hangs on a leaf with no clock gate on its path.
       The layout script traces each path, compares the register's clock
       arrival with the registers it talks to and stops if they differ by
       more than 0.1 ns.
     - ``clear`` in each of the four slot phases. The ECO record lists each
       new register's leaf, clock path and arrival.
   * - D1
     - A delayed copy of the clear for ``DROPPED_ACCEPTS`` on the local reset
       is removed by a core reset that falls during the clear, before the
       synchronous reset reaches the counters, so a read returns
       ``EVENT_COUNT`` of the new run and ``DROPPED_ACCEPTS`` of the old.
     - medium
     - Every register in the core that holds the clear is on the synchronous
       reset, and the specification says what a read returns.
     - ``clear``: the core reset in each cycle of the clear's transfer.
   * - D2
     - Run control clears slice A at w and slice B at w + 6. An accept in
       between takes number 0 in A and the next old number in B, so every
       later fragment pair differs by a fixed offset.
     - medium
     - The specification and the integration notes require run control to
       hold accepts off from before the first clear until every slice has
       answered.
     - A rule for the chip and the system, with no test in the block.
   * - D3
     - An AXI reset that falls in the cycle that ends at the execution edge
       can leave ``b_valid`` low while the buffers still execute the write,
       so the clear happens with no response, or the response is shorter
       than a cycle.
     - low
     - The outcome is defined by the cycle in which the pin falls, and the
       testbench judges it from later reads and headers.
     - ``clear``: the AXI reset in each cycle around the execution edge.
   * - D4
     - A read of the new run and the 6-cycle rule of the transaction
       section contradicted each other for old-run events.
     - low
     - The 6-cycle rule holds within the run that the read returns.
     - ``clear``: reads executing at the execution edge and at the next two
       ``axi_clk`` edges.
   * - D5
     - Sentences of release 1.0 on counts since the core reset, the
       synchronous-reset registers and the ``ID`` were stale for release
       1.1.
     - low
     - The specification names the clear beside the core reset throughout.
     - Text only.

Spare cells
-----------

Release 1.2 adds spare cells to both layouts of release 1.1 (the plan's
section Spare cells). The spare-cell plan was reviewed once, before its
layout stage and checks were written, by one reviewer who had no part in it
and who read it with the requirements and release 1.1's layout scripts,
sign-off configurations, checks and records. The plan was changed as each row states.
The release 1.2 revisions carry the RTL and testbench of release 1.1, so
every row is covered by a check of the layouts, not by a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The scan shift check counts every scan flip-flop of the netlist against
       the chain file, so the pile-up revision's 24,946 listed flip-flops
       meet 25,192 in the netlist once the 246 spare flip-flops are in. The
       layout check fails each spare flip-flop as in no chain and every other
       spare as a cell of unknown origin. Counted with the flow's ties, the
       615 spare ties take the pile-up revision's share from 4.97% past its
       5.0% bound. The spares take the final utilization to about 68.1% and
       72.2%, over release 1.1's bounds of 67.7% and 71.8%.
     - high
     - Both checks leave out exactly the ``spare_*`` flip-flops whose clock
       pin is on a tie net. The layout check counts the spares as a group of
       their own ahead of its tie rule and holds each release 1.2 layout to a
       bound of its own, 68.1% (base) and 72.3% (pile-up).
     - The scan shift check and the layout check on both release 1.2
       layouts, each seen to fail once on a copy with one spare flip-flop
       clocked from a clock net (runs/layout-03-spare-checks.rst).
   * - E2
     - Every leaf of the register trees drives eight sinks, the kit's fanout
       limit, and a ninth fails sign-off's ``electrical`` check. The leaves
       with room feed the SRAMs early (the counter clear's first run missed
       fast-corner hold by 0.098 ns on one), many others sit behind the slot
       gate (C5), and two of the counter clear's three registers needed a new
       leaf buffer, which a metal-only change cannot place. A spare
       flip-flop could not be clocked.
     - high
     - Every cluster holds one ``sg13g2_buf_8``, the trees' leaf master,
       which a change makes a new leaf on an ungated parent net with room for
       one more sink. The layout check confirms such a net within the planned
       reach of every cluster.
     - The layout check's clock item on both release 1.2 layouts (same
       record), with the spare ``sg13g2_buf_8`` of every cluster. Not met:
       33 clusters of the base layout and 20 of the pile-up layout are
       farther than 220 um from such a net, because the released tree has no
       room near them. The fix fell short of the finding: the miss is
       open in ``signoff/pending`` as row ``layout_spare_clock``, and the
       longer legs that those clusters need are given in the integration
       guide's section Release 1.2 (runs/eco-02-spare-cells.rst).
   * - E3
     - A routed reach of 150 um needs a 19 by 9 grid and four clusters in
       each channel segment, 195 clusters and about 2,700 cells (2.1% of the
       base's placed cells) over 0.86% of the core, against the planned 1% of
       cells and under 0.5% of utilization. A straight-line 150 um is a routed leg
       of up to 212 um (41 fF at the slow corner), and the spread of a
       cluster's cells puts its far kinds up to 179 um from a cell, so a reach
       check at 150 um would fail on its first run.
     - medium
     - The reach is stated as routed wire (x plus y) from each spare kind and
       set from a survey of the free sites of both release 1.1 layouts. A
       15 by 7 grid at 186 um put every placed cell within 206 um (base) and
       212 um (pile-up) of each kind, and a 14 by 7 grid at 200 um within 213
       and 221 um. The grid is therefore 15 by 7 at 186 um, not
       14 by 7 at 200 um, with three clusters in each channel segment, 123
       clusters and 2,460 cells (0.65% of the core). The stated reach is
       220 um, about 43 fF a leg at the slow corner.
     - The layout check's reach item at 220 um on both release 1.2 layouts
       (same record).
   * - E4
     - Sign-off's ``frozen`` comparison counts an added flip-flop as a change
       of the clock tree. Every spare flip-flop has a clock pin, so the
       planned ``[frozen]`` table fails on each of the 246.
     - medium
     - ``except = ["spare_*"]`` under ``[frozen]``, with a written reason.
       The spare flip-flops are cells that release 1.2 adds, and their clock
       pins are on tie nets.
     - Sign-off's ``frozen`` check on both release 1.2 layouts.
   * - E5
     - Spares are transistors in the base layers. With release 1.1 on the
       base masks, a later metal-only change wired to a spare would connect
       to nothing, and its ``base_layers`` comparison against release 1.1
       would fail on every spare.
     - medium
     - Release 1.2 replaces release 1.1 as the layout for the base masks, with
       release 1.1's pins, pin order, outline and LEF abstract.
     - The pin comparison of all six layouts and the LEF comparison in the
       hand-off check (runs/handoff-03-spares.rst).

Three lesser points were also fixed in the plan. The release 1.2 revisions
repeat release 1.1's RTL and testbench, so they get no further function checks,
whose mutant runs would break the landing check's aim of 30 minutes. A change
through a spare has two routed legs, a leg in and a leg out, about 85 fF at
the slow corner at the full reach. Spare names separate the kind from the
index (``spare_<row>_<column>_<kind>_<n>``) and use the kit's names for the
kinds (``a21oi``, ``o21ai``).

Metal-only change (release 1.3)
-------------------------------

Release 1.3 makes ``DROPPED_BCS`` saturate and reads release 3 in ``ID``,
made in metal alone on the release 1.2 layouts (the plan's section
Metal-only change (release 1.3)). Its plan was reviewed once, before it was
issued, by one reviewer who had no part in it and who read it with release
1.1's and 1.2's ECO scripts, patches, sign-off configurations, own checks and
records. The plan was changed as each row states.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Release 1.1's clear loads the increment alone into bit 0 and 0 above,
       so a drop in the clear's cycle counts 1 after it. An all-ones test
       that blocks the increment makes that drop load 0 at 0xFFFF. The
       truncated 16-bit sum has no carry out, and the increment's carries
       would loop through the gate that blocks them.
     - high
     - The test is built from the count's Q nets and blocks the increment
       only when no clear is in the cycle: the next count is
       ``(clear ? 0 : count) + (drop && (clear || count != 16'hFFFF))``.
       The specification states the clear and the core reset at saturation.
     - ``test=saturation`` clears at 0xFFFF in each slot phase of a dropped
       slot, on the RTL and both final netlists; a copy that blocks the
       increment at 0xFFFF regardless of the clear fails it in phase 3 alone
       (runs/saturation-01-long-run.rst). Equivalence of each final netlist
       with the patched RTL.
   * - F2
     - Sign-off's ``frozen`` check fails any net whose shapes differ on a
       listed layer. Listing Metal1 to Metal4 and Via1 to Via3 would fail
       every changed net and leave the upper masks unchecked.
     - high
     - ``layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]``, the masks
       that must not change. A changed net keeps its wiring from Via4 up,
       and only its wiring below is cut and rebuilt.
     - Each release 1.3 sign-off's ``frozen`` check
       (runs/eco-03-metal-change.rst).
   * - F3
     - The extra DRC rules take about 100 minutes a layout and 32 GB for two
       side by side. Beside a sign-off (43.2 GB) they exceed the machine's
       47 GB, and after the eight-layout release run they end past six
       hours.
     - high
     - The pair runs alone on the machine in the development session and is
       not part of the release run.
     - ``make drc-extra`` on both release 1.3 layouts, side by side and
       alone (runs/drc-02-metal-extra-rules.rst).
   * - F4
     - The bench's list holds twelve runs, the most that sign-off takes, and
       saturation needs over 262,000 core cycles for each case. Gate-level
       simulation and mutants repeat every listed run, and two more
       function-check revisions would take the landing check past 30
       minutes.
     - medium
     - The short cases join the counter clear run, and saturation is a long
       run outside the list on the RTL and both final netlists. Mutants that
       only the long run reaches are listed as survivors with that reason.
       The landing check runs release 1.3's function checks in place of
       release 1.1's.
     - The counter clear run and ``test=saturation`` on both revisions, with
       their durations (runs/saturation-01-long-run.rst, tb/README.rst).
   * - F5
     - The layout check fails any spare input off its tie net and any
       connected spare output, and the spare list fails where a cluster's
       tie nets differ from the plan, so every release 1.3 layout would
       fail ``make signoff`` and ``make handoff``. Using a cluster's gates
       also lengthens the reach of the free spares there.
     - medium
     - Both take the planned list of used spares, check those connections
       exactly and the other spares as before, and report the reach over
       the free spares with its new worst figure.
     - Each changed item seen to fail once on a changed copy, and both
       release 1.3 layouts checked (runs/layout-04-metal-spare-checks.rst).

The lesser points were fixed in the plan as well. The ``ID`` change is one
spare OR2 on the D net of read data bit 13, fed by the word-0 read decode
that release 1.1 added, which equivalence and the ``ID`` reads of the bench
cover. The count is clocked by the ungated ``core_clk``, so the slot gate
does not bear on it. Antenna repair by diodes would add cells and break
``base_layers``, so antennas are fixed by routing alone, and the stage checks
them with no diode. Held nets return as ordinary wiring, since special
wiring would count every held net as rerouted, and sign-off counts the 48
nets of the plan. The all-ones tree uses each cluster's AND2, AOI21, OAI21
and NAND2 as well as its NOR2, so it fits in three clusters next to the
count.

Kit views and the release run (release 1.3.1)
---------------------------------------------

Release 1.3.1 hands off the release 1.3 layouts with their views held to
sign-off, GDS without dates, and a release run that scales (the plan's
section Kit views and the release run (release 1.3.1)). Its plan was
reviewed once, before it was issued, by one reviewer who had no part in it
and who read the requirements, the plan and the sign-off command's notes on
the lock, the record, blocks and closing. The plan was changed as each row
states. The plan assumed that sign-off timed the layouts on the kit's own
Liberty files; its run folders show the flow platform's copies for the
standard cells (runs/views-01-kit-and-platform.rst), so the fix of H5 gives
models on the platform's copies.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A later release corrects a file that every layout's flow reads. The
       rebuilt earlier layout then differs from its manifest entry, a full
       run signs the rebuild off and renews the entry, and a change is
       planned on masks that were never made. The same holds for new GDS
       files and for the SRAM GDS if the merge followed the kit.
     - high
     - A released layout is frozen, and a difference in an earlier
       layout's DEF, GDS or netlists from its entry is an error that no
       sign-off clears. The released layouts keep the platform's views,
       the SRAM GDS included, and each new GDS is compared by XOR with the
       one that its release commit writes.
     - The XOR of all eight new GDS against their release commits'
       (runs/gds-01-dates-xor.rst); the comparison seen to fail on a
       changed DEF of ``base-spare`` (runs/signoff-03-manifest.rst).
   * - H2
     - After a kit update the released layouts rebuild byte for byte, every
       entry matches, and six layouts are never timed on the new kit. A new
       rule deck or own check passes the same way.
     - high
     - Each entry holds the hashes of every file that the run's tool
       scripts and command lines name, the tool versions and the sign-off
       command's version. A layout whose inputs differ is signed off again
       in the same run, and the own checks run on every layout in every run.
     - ``base-spare`` signed off again on a copy of the kit with one
       changed file, and its entry renewed (runs/signoff-03-manifest.rst).
   * - H3
     - A layout that ends SIGNOFF OPEN exits 0, so a manifest written after
       it carries OPEN forward, and a plain build reproduces hash-only
       entries.
     - high
     - An entry is written only from a finished sign-off that ended SIGNOFF
       PASS, with its verdict line and the hash of its ``report.json``, and
       ``make signoff`` prints each earlier layout's recorded verdict.
     - The writer seen to refuse a run that ended SIGNOFF PARTIAL
       (runs/signoff-03-manifest.rst).
   * - H4
     - ``signoff/pending`` serves every layout, so a release that adds or
       removes a row would change every entry and force the full run.
     - medium
     - An entry holds only the pending rows whose keys apply to its layout,
       and only a layout whose own inputs changed is signed off again.
     - Rows keyed to another layout leave an entry matched, rows keyed to
       the layout or to every layout do not (runs/signoff-03-manifest.rst).
       The release 1.3.1 short run from a clean clone is still to be made.
   * - H5
     - The Liberty models and the flat timing that checks them read the
       same files and agreed, while they might differ from sign-off's
       timing. One variable for both leaves the check blind to the set it
       reads.
     - high
     - The hand-off takes each layout's Liberty list from its sign-off run
       and fails where a session read another, and the models' port slacks
       are compared with sign-off's own report at each corner and mode.
     - The check seen to fail when given the platform's list, and both
       release 1.3 layouts' views passed both checks
       (runs/handoff-04-signoff-lists.rst).

The lesser point was fixed in the plan as well. One view-set variable cannot
serve the released layouts, a layout laid out anew and the hand-off in one
run, so the set is chosen for each layout, and the hand-off follows the
sign-off run rather than either set.
