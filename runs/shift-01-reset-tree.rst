Reset trees for the shift mode (shift-01)
=========================================

In the shift mode ``test_mode`` selects the reset ports in the two
``jfr_reset_sync`` instances, so ``core_reset_n`` and ``axi_reset_n`` reach
the clear pin of every register. The constraints bound that path to one
``core_clk`` period from the port (6.237 ns, ``-ignore_clock_latency``). The
flow sets ``test_mode`` to 0 and times the resets only from the
synchronizers, where the recovery checks have most of a cycle to spare, so
placement buffered the reset nets as ordinary nets. In route-05 the core
reset reached its 2,203 clear pins through up to 23 buffers of size 1 to 4,
and the port net took 9 more on its way to the synchronizer, so sign-off's
slack check passed the shift mode by only 0.042 ns::

    slack max recovery 0.041538 u_readout.u_jet_history.named_entry_jets[11]$_DFF_PP0_/RESET_B core_reset_n

Fix
---

The clock tree step now rebuilds these nets before the tree is built, the
same way as the ``scan_enable`` tree (``flow/cts.tcl``). Each reset port and
each net that drives register clears loses the buffers of placement, and its
loads are grouped eight at a time in Morton order under a buffer at their
centre, level by level up to a root buffer beside the port or the driving
cell. The clear nets are found by tracing every clear pin back through
buffers, because synthesis builds the ``test_mode`` selection from different
cells in the two revisions (a mux in the base, an and-or gate and an inverter
in the pile-up revision). The trees and the reset nets are then marked
``dont_touch``.

=========================== ============= ====== ========================
net                         loads         levels buffers replaced
=========================== ============= ====== ========================
core reset clears           2,203 (2,367) 3      404 (432)
axi reset clears            167           2      28 (25)
reset ports                 5 each        0      2 to 3 each
=========================== ============= ====== ========================

Figures in parentheses are the pile-up revision's.

A first build (cts-06a in ``runs/cts-06-clock-tree.rst``) left the trees free
to the repair steps. Because they are timed only from the synchronizers,
repair resized and rebuffered them for area, and the port net gained nine
buffers again, so the shift recovery failed::

    slack max recovery -0.308178 u_registers.u_config_shadow.cfg_seed_threshold[1]$_DFF_PP0_/RESET_B core_reset_n

Results
-------

Sign-off's ``--only slack``, slow corner, shift mode. The pile-up figures
before the change come from the slack run of route-06.

============================== ========= ========== ==========================
layout                         setup     recovery   worst clear
                               (ns)      (ns)
============================== ========= ========== ==========================
route-05 (base, before)        +1.711    +0.042     ``named_entry_jets[11]``
cts-06a (trees not kept)       +0.732    -0.308     ``cfg_seed_threshold[1]``
cts-06b (trees kept)           +2.032    +3.008     ``cfg_seed_threshold[1]``
cts-06c                        +2.125    +3.047     ``cfg_seed_threshold[1]``
cts-06d (base, after)          +2.325     +3.057     ``cfg_seed_threshold[0]``
route-06 (pile-up, before)     +1.404    +0.559     ``readout_data[38]``
shift-01 (pile-up)             +2.143    +2.699     ``named_entry_jets[75]``
============================== ========= ========== ==========================

The worst shift end is now a data input (``dropped_accepts``) in both
revisions, and the clears have 2.7 to 3.0 ns to spare. The bound was not
changed.

Not checked
-----------

Only the slack check was run on these layouts. Sign-off's electrical and
antenna checks were not run on the new trees, and the ``dont_touch`` nets take
no repair of slew or capacitance from the flow. The synchronous reset nets
(13 and 3 loads in the base), which end at data inputs with 2 ns to spare,
keep the buffering of placement.
The guard in ``flow/cts.tcl`` that stops the step unless exactly two nets
drive the register clears has not been seen to fail. Its first form, which
looked for four muxes on ``test_mode``, stopped the pile-up run as intended
when synthesis had built one of them from other cells.
