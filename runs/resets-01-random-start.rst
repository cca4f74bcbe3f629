Reset runs from a random start state (resets-01)
================================================

Sign-off runs the bench with every register starting from 0.
``scripts/reset_runs.sh`` builds the bench of one source folder once in two
states with every register starting from a random value, and repeats
``test=resets`` on 32 start seeds and the run that holds ``test=clear`` on 8,
each seed also given to the bench's ``+seed``. A run passes only if it exits
with 0, prints no error or failed assertion and ends with ``BENCH PASS``.
Release 1.0 failed it, and so did release 1.1 up to this change.

Cause
-----

Release 1.0's bench declares both reset pins 0 and ``start_bench`` drives 0
again at time 0, so neither pin ever falls. The simulator applies an
asynchronous reset only when its net falls, and the two release flops of each
reset synchronizer start at random values. Two outcomes follow.

Where the last release flop starts at 1, the local reset is high at time 0.
The first ``core_clk`` edge, at 3.119 ns, clears the release flops because
the pin is low, so the local reset falls just after that edge. The ring and
derandomizer registers took the edge from their start state, and their
read-path assertions judged it (seeds 1 and 5)::

    [3119] %Error: jfr_derandomizer.sv:151: Assertion failed in jfr_slice_tb.dut.u_readout.u_derandomizer.g_check[1].assert_capture_timing: 'assert' failed.
    [3119] %Error: jfr_latency_ring.sv:284: Assertion failed in jfr_slice_tb.dut.u_readout.u_latency_ring.assert_read_write_apart: 'assert' failed.

Where it starts at 0, the local reset is low from time 0 and never falls.
Registers on a running clock take their reset value at the first edge, but
the trigger stages load behind clock gates that stay closed while no slot
runs, so their valid flags keep the start state through the reset. In seed 7
``candidates_valid`` and the valid flag of the third sort stage started at 1
(read by a probe in a scratch copy of the RTL), moved on when the first slot
started, and raised ``jet_valid`` in cycle 32, eight cycles before slot 0's
jets were due::

    ERROR 32 [resets] jet_valid 1 jet_first 1 with no jet word due (slot 0 due in cycle 40, ended 29)

Silicon applies the reset by level, so a pin held low from power-up holds every
such register, and neither outcome is a fault of the design. Release 1.1 at
``97d5603`` turns the read-path assertions off while the local reset is low
(``disable iff (!reset_n)`` on all six properties of the ring and the
derandomizer, the only assertions in the RTL). Synthesis of both patched
revisions with the change gave netlists byte for byte equal to those without
it, since synthesis reads the RTL without assertions.
The two-state simulator samples that condition before the reset falls, so 13
seeds still stop at 3.119 ns, and where the assertions stay silent the kept
valid flags show (``ERROR 12 [resets] jet_valid 1 jet_first 0 with no jet word
due`` on seeds 5, 14, 20, 22, 25 and 28, and seed 7 as above).

Fix
---

At time 0 ``start_bench`` now drives ``test_mode`` and both reset pins high,
drops the pins after an eighth of a clock period and ``test_mode`` after
another, a quarter period before the first clock edge. Under ``test_mode`` the
reset synchronizers pass the pins to every local reset net, so each net falls
once from whatever value it started at, and the release flops are cleared by
their own pin. When ``test_mode`` returns to 0 the local reset comes from the
cleared release flops and stays low. The registers on the synchronous reset
still take it only at clock edges, as in silicon. This is a reset held from
power-up, made visible to a simulator that acts on edges, and it uses only the
ports. The change is in ``tb.patch`` of both release 1.1 revisions. It does not
need the assertion change: a copy with the release 1.1 rtl patch of
``1d85a51`` passes all 40 runs in each revision as well.

The reset runs were also compared with the requirements, which ask for each
reset alone and both together, at the minimum length, in mid-traffic, from a
random start state, in each cycle of a transfer between the clocks, and with
an access in the first cycle after each reset ends. The runs marked new below
were added to ``test=resets`` of both revisions.

=============================== ===============================================
case                            where it runs
=============================== ===============================================
each reset alone, in traffic    ``test=resets``, a core reset in mid-fragment
                                and an AXI reset with a write and a read in
                                flight
both together, minimum length   ``test=resets``, three of nine rounds of
                                random traffic, and both released in one cycle
                                (new)
transfer from AXI to core       the AXI reset in each of 20 cycles of a seed
                                threshold write reaching the core, the core
                                reset and both resets in each of 14 (new), and
                                ``test=clear`` with each reset in each cycle
                                around a clear
transfer from core to AXI       the core reset in each of 12 cycles around a
                                status read, and the AXI reset in each of 10
                                from before its address transfer to after its
                                response (new)
first cycle after a core reset  an accept and towers, and an AXI read and
                                write taken at the first ``axi_clk`` edge of
                                the core's first cycle (new)
first cycle after an AXI reset  a write and a read offered from the third edge
                                and taken at the fourth, after the AXI reset
                                alone and after both (new)
random start state              ``scripts/reset_runs.sh`` (new)
=============================== ===============================================

In ``test=resets`` the AXI transfers after an AXI reset had a random delay and
were not timed, and ``test=clear`` timed only a write. A scratch copy of the RTL whose ``s_axi_arready`` rose one
``axi_clk`` edge late passed every listed run of the old bench, and fails
``test=resets`` now::

    ERROR 731 [resets] first write and read after the axi reset taken in cycles 723 and 725, expected 723

Results
-------

Every run of ``scripts/reset_runs.sh`` at its defaults, pinned to four cores.
Release 1.0's bench has no ``test=clear``. The pile-up revision's clear run
is ``test=pileup,clear``.

=============================== ============== =============== ===================
source                          test=resets    test=clear      failing seeds
=============================== ============== =============== ===================
release 1.0, base               12 of 32       not in bench    1, 5, 7, 9, 11 to
                                                               14, 16 to 18, 20,
                                                               22, 24 to 26, 28
                                                               to 30, 32
release 1.0, pile-up            12 of 32       not in bench    the same
release 1.1 at 97d5603, base    12 of 32       5 of 8          the same, and
                                                               clear 1, 5, 7
release 1.1 at 97d5603, pile-up 12 of 32       5 of 8          the same
release 1.1 with the fix, base  32 of 32       8 of 8          none
release 1.1 with the fix,       32 of 32       8 of 8          none
pile-up
=============================== ============== =============== ===================

Release 1.0 failed 19 seeds on a read-path assertion at 3.119 ns and seed 7 on
early jets, and release 1.1 at ``97d5603`` failed 13 on an assertion and 7 on
early jets. With the fix, 200 seeds of ``test=resets`` and 40 of the clear
run also passed in each revision, and every listed run passed once from a
random start and once from zeros.

Pinned to four cores on an otherwise idle machine, the script took 5.3 s on
the base copy and 5.9 s on the pile-up copy, the build and first run taking
1 s of it. ``make reset-runs`` in a fresh clone took 4.5 s and 5.4 s,
including the making of the patched copies. On release 1.0 it stopped after
2.1 s and 1.8 s. Its lines for the base of release 1.0 began::

    +test=resets           seed   1  FAIL    0.9 s  exited with 1: [3119] %Error: jfr_derandomizer.sv:151: Assertion failed in jfr_slice_tb.dut.u_readout.u_derandomizer.g_check[1].assert_capture_timing: 'assert' failed.
    +test=resets           seed   2  pass    0.2 s
    +test=resets           seed   3  pass    0.3 s
    +test=resets           seed   4  pass    0.2 s
    +test=resets           seed   5  FAIL    0.0 s  exited with 1: [3119] %Error: jfr_latency_ring.sv:284: Assertion failed in jfr_slice_tb.dut.u_readout.u_latency_ring.assert_read_write_apart: 'assert' failed.
    +test=resets           seed   6  pass    0.2 s
    +test=resets           seed   7  FAIL    0.3 s  ERROR 32 [resets] jet_valid 1 jet_first 1 with no jet word due (slot 0 due in cycle 40, ended 29)

and ended (the log folder left out)::

    reset_runs: FAIL: 20 of 32 runs failed from a random start (32 of +test=resets)

Sign-off's function checks ran on a clone with the new patches
(``signoff run signoff/jfr_slice.toml -D revision=REVISION -D rtl=REVISION -j 4
--only design,bench,coverage,mutants``) and passed in 19.0 and 21.2 minutes.

=============================== ================ ================
figure                          base-eco         pileup-eco
=============================== ================ ================
runs passed                     12 of 12         12 of 12
simulation, all runs            1.46 s           1.85 s
lines covered                   99.80% (979/981) 99.80% (993/995)
branches covered                99.77% (425/426) 99.77% (429/430)
mutants caught, all modules     28 of 30         29 of 30
mutants caught, control logic   19 of 20         19 of 20
survivors                       23, 30, 100      24, 100
=============================== ================ ================

The survivors are the ones that the testbench notes list for release 1.1.
The two ``test_mode`` bypasses of the reset synchronizer, which the runs had
left uncovered (``runs/pileup-function.rst``), are now reached at time 0. Only
the default branch of the fragment builder's issue state machine is left.

Not run
-------

The four-state simulator ran ``test=resets`` of the base twice, once from an
unknown start and once from a random one, and both passed. Netlists were not
run from a random start here, and sign-off's gate-level runs (three random
starts and all ones) were not run with the new bench. The bench's other runs
were repeated from one random start only. The scratch RTL copies above (the
late ``s_axi_arready`` and the probe) are not part of the project. The new
rounds with a reset in each cycle of a seed threshold write found no fault. A
scratch copy whose shadow registers load only in phase 3, also while no slot
runs, passed them, and it appears to change no output, since every slot
passes its own phase 3 before its seed test and its first accept. No other
change was tried against those rounds.
