Function of the pile-up revision (pileup-function)
==================================================

The pile-up revision had been laid out (route-06) and its slack and frozen
items judged, but its testbench, coverage and mutants, the equivalence of its
routed netlist with the patched RTL and the project's own checks had not been
run. This run covers them. The patched copy in build/pileup was current: a
fresh copy of the same commit was equal to it file by file, so it was not
written again before the checks below. Each run was pinned to four cores or
fewer.

Sign-off's function checks
--------------------------

``signoff run signoff/jfr_slice.toml -D revision=pileup -D rtl=pileup -j 4
--only lock,design,bench,coverage,mutants`` took 14.5 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 533 s
    PASS  coverage     3 of 3 items passed, 539 s
    PASS  mutants      2 of 2 items passed, 867 s
    figures: bench_event_cycles=59 bench_jet_latency_cycles=11
    SIGNOFF PARTIAL jfr_slice-pileup (not signed off): 5 passed

All twelve runs passed, ``test=pileup`` among them, in 1.04 s of simulation.
The figures come from the workload run on the RTL, and the gate-level runs
below repeat them. The base column is the whole sign-off of the base
(signoff-01).

=============================== ================ ================
figure                          base             pile-up
=============================== ================ ================
runs passed                     11 of 11         12 of 12
jet latency (workload)          11 cycles        11 cycles
mean fragment interval          59 cycles        59 cycles
simulation, all runs            1.22 s           1.04 s
lines covered                   99.79% (960/962) 99.80% (974/976)
branches covered                99.28% (415/418) 99.29% (419/422)
mutants caught, all modules     28 of 30         28 of 30
mutants caught, control logic   18 of 20         18 of 20
=============================== ================ ================

The uncovered lines and branches are the same in both revisions: the
default branch of the fragment builder's issue state machine (lines 249 and
250), and the two ``test_mode`` bypasses of the reset synchronizer. The draw proved one mutant
of each set equivalent and left four survivors, at the same four places as
in the base (pile-up numbers 23, 29, 100 and 107). None lies in a module
that the patch changes. The three mutants drawn in the patched window sums
were caught by ``test=phase``, and two in the patched jet history by
``test=pileup``.

Surviving mutants
-----------------

Each survivor was looked at again. Three change no output for any input at
five eta rows: the copy backlog (it only weakens the late rule, which the
specification shows never fires at latencies 4 to 84), the item kind written
while its valid bit is low, and the early load of the gear's upper half,
which needs 16 full chunks in a timeslice against 13. The reasons are worked
out in tb/README.rst. The fourth, bit 21 of the event counter's increment,
needs 2,097,152 accept pulses, and ``EVENT_COUNT`` is read-only, so no
register write can preload it. A new bench test, ``test=event_count``,
reaches it and is run by ``tb/long_run.sh`` outside the listed runs.

=================================== ========== ============ =========
source                              cycles     time (build) result
=================================== ========== ============ =========
base                                2,097,689  39 s         pass
pile-up copy (new patch)            2,097,689  34 s         pass
base with the mutant applied by     2,097,689  36 s         fails
hand
=================================== ========== ============ =========

On the mutant the bench stops with::

    ERROR 2097209 [event_count] read of 0x048 gave 0x00000000, expected a value the counter held during the read
    ERROR 2097538 [event_count] fragment of event 2097152 (accept slot 45) differs: 47 words, expected 47;
      first at word 0: 0xa5000000000052ff, expected 0xa5002000000052ff

The test adds 31 s of simulation to about 1 s for all listed runs, and the
sign-off repeats every listed run for each mutant and on each netlist, so it
stays out of the list. The patch of the pile-up testbench was written again
with eco/pileup/make_patch.sh, because the new test moved one hunk by 47
lines. Its content is unchanged. build/pileup was then written again with
eco/pileup/apply.sh, its RTL equal file by file to the copy before, and
sign-off's bench passed on both revisions with the new testbench (``--only
bench``: base 11 of 11 runs in 201 s, pile-up 12 of 12 in 216 s, builds
included, with the same figures). Coverage and mutants were not run again,
because the listed runs are unchanged.

Gate-level simulation
---------------------

``--only gatesim`` then ran the twelve runs of the new testbench on the
synthesized netlist (build/synth_pileup) and on the netlist exported from the
final DEF of route-06, each from three random starts and from all ones, in
9.8 minutes::

    PASS  gatesim      24 of 24 items passed, 584 s

The workload run printed ``FIGURE event_cycles 59`` and ``FIGURE
jet_latency_cycles 11`` from all eight starts on both netlists, the same as
on the RTL, so the final netlist of the pile-up revision meets the 14-cycle
latency bound and the 160-cycle accept interval with the base's figures.

Equivalence
-----------

``make -n ci-equiv REVISION=pileup`` would have rebuilt every layout stage,
because the patched copy is older than its sources by date, so the ``equiv``
target was run directly on the routed netlist of route-06
(``EQUIV_NETLIST=build/flow/pileup/.../6_final.v``, four threads, hints from
build/synth_pileup).

The routed netlist was proved equal to the patched RTL in 11.6 minutes,
against about a minute for the base. The proof found no difference and ended
with exit status 0, with registers free (not paired one to one), the 12 SRAMs
compared at their pins, ``scan_enable`` and ``test_mode`` held at 0 and
``scan_out`` taken off both sides. Its report notes that a pass guided by the
synthesis hints left 18,982 compare points undecided within its budget, and
the verdict rests on the whole proof. Glitches on clocks and resets are not
looked for, as in the base.

Scan shift
----------

``scripts/scan_shift.sh`` ran on the routed pile-up netlist and the chain list
of route-06 in 7 s. Every chain repeated its pattern at its listed length,
and the 24,943 listed flops equal the scan flops of the netlist.

============================ ========= ======= =====================
chains                       clock     flops   result
============================ ========= ======= =====================
0 to 13                      core_clk  1,646   pass, 513 bits each
14                           core_clk  1,647   pass, 512 bits
15                           axi_clk   252     pass, 1,907 bits
============================ ========= ======= =====================

With ``scan_in[3]`` and ``scan_in[4]`` swapped in a copy of the netlist,
chains 3 and 4 failed, their outputs following the input at no delay, and the
script exited 1.

Four-state reset check
----------------------

``scripts/xcheck.sh`` ran only the base RTL before. It now takes the bench
and work folder as well as the RTL folder, and ``make xcheck REVISION=pileup``
runs it on build/pileup/rtl with the copy's bench. The pile-up copy passed
with no unknown control output at 3,527 core and 1,763 AXI edges, and so did
the base through the changed target. A copy of the pile-up RTL without the
reset of ``b_valid`` failed with ``bvalid=x`` at all 1,763 AXI edges.

Clock report
------------

The clock report read the final DEF, SPEF and SDC of route-06 at each corner
(about a minute a corner).

========= ====== ========= ======= ======= ======= ======= ======== ========= =======
clock     corner registers min     mean    max     spread  at ports port skew bound
                           (ns)    (ns)    (ns)    (ns)             (ns)      (ns)
========= ====== ========= ======= ======= ======= ======= ======== ========= =======
core_clk  slow   24,691    1.976   2.119   2.210   0.234   438      0.142     0.500
axi_clk   slow   252       2.156   2.159   2.162   0.006   80       0.003     0.500
core_clk  fast   24,691    0.876   0.931   0.975   0.100   438      0.054     0.500
axi_clk   fast   252       0.912   0.914   0.916   0.004   80       0.002     0.500
========= ====== ========= ======= ======= ======= ======= ======== ========= =======

The twelve SRAM clock pins see the clock 0.370 to 0.722 ns before the
core_clk mean at the slow corner and 0.152 to 0.317 ns before it at the fast
corner. Port skew at the slow corner is 0.142 ns against 0.057 ns in the
base (route-05), still well within the bound. The register that sets it is
the jet output's ``jet_valid``. With ``CLOCK_PORT_SKEW_NS=0.1`` the slow
corner failed on that register (0.142 ns from the mean, over 0.100) and make
stopped.

How the checks were started
---------------------------

``make scan-shift`` and ``make clock-report`` with ``REVISION=pileup`` also
want to rebuild the layout, for the same reason as the equivalence target.
They were run with make's ``-o`` on the final DEF and netlist, or by calling
the scripts, with their work folders under build/pileup_function. The scan
shift and the reset check now keep one work folder for each revision.

Not run
-------

The rest of a whole sign-off of the revision was not run, and its slack miss
of 0.037 ns at the slow corner stays open in signoff/pending. ``make
own-checks REVISION=pileup`` as a single target was not run, since it would
rebuild the layout, and the layout check was left to its own work. Coverage
and mutants were judged with the testbench before ``test=event_count`` was
added, and gate-level simulation with the testbench after it.
