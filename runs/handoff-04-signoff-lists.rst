Hand-off views on sign-off's Liberty lists (handoff-04)
=======================================================

Up to release 1.3 the Liberty models and the flat timing that checks them
read one list of Liberty files, set in ``scripts/handoff.mk``, so the check
could not tell whether the models were written on the files that sign-off
timed the layout with. The hand-off now takes each corner's list from the
layout's sign-off run (``scripts/signoff_libs.py``, which reads the
``set ::so::libs`` line of every mode's ``timing/MODE/CORNER/sta.tcl`` and
fails where the modes differ). Every view session and every flat-timing
session prints the files it read, and a view is delivered only where that
list is sign-off's. The models are also timed under each mode's hand-off
constraints with their derates and held to the port slacks of sign-off's own
report (``timing/MODE/CORNER/sta.tsv``) by ``scripts/compare_signoff_ports.py``,
each port within a bound derived from the derates on its flat worst path,
the budgets' driver at the top and the 10 ps of the nominal check.

Runs
----

Both release 1.3 layouts were signed off whole for this, on the layouts of
the release 1.3 release run (final DEFs MD5 ``4105d8b9`` and ``ba3e5ac4``):
``base-metal`` with ``signoff run signoff/jfr_slice.toml -D revision=base-metal
-D rtl=base-metal -j 12`` from 00:37 to 00:57 UTC, and ``pileup-metal`` with
``make signoff-revision REVISION=pileup-metal`` at ``85f9894`` from 00:58 to
01:37, beside the timing runs of views-01::

    SIGNOFF PASS jfr_slice-base-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS jfr_slice-pileup-metal: 31 passed; not applicable: rebuilt, levels, faults

``make handoff HANDOFF_ROOT=build/handoff-131``, with the scripts of
``d0580fd``, then wrote and checked the views of both layouts in 16 minutes
(01:37 to 01:53), with the abstracts of the release 1.1 and 1.2 layouts that
they are held to. Sign-off's list at every corner and mode is the flow
platform's standard-cell Liberty and sign-off's own copy of the SRAM Liberty
in its run folder, which is the kit's SRAM file byte for byte
(runs/views-01-kit-and-platform.rst)::

    liberty list: 2 sessions at slow_1p08V_125C read sign-off's 2 files
    liberty list: 3 sessions at slow_1p08V_125C read sign-off's 2 files
    PASS: 1098 port slacks of the view within 0.01 ns of flat timing
    PASS: 1094 port slacks of the view within their bound of sign-off's (func mode, slow_1p08V_125C)

Results
-------

============================================ =================== ===================
Check                                        base-metal          pileup-metal
============================================ =================== ===================
Liberty list of every view and flat session  sign-off's          sign-off's
Views against nominal flat timing            1,098 ports, within 1,098 ports, within
                                             0.01 ns, 3 corners  0.01 ns, 3 corners
Views against sign-off's port slacks         1,094 ports, PASS   1,094 ports, PASS
                                             at 3 corners x 2    at 3 corners x 2
                                             modes               modes
Liberty models against release 1.3's         byte for byte equal byte for byte equal
LEF abstract against release 1.3's           byte for byte equal byte for byte equal
============================================ =================== ===================

The models are release 1.3's byte for byte because the list that sign-off
used holds the same standard-cell files as before, and the SRAM's
``max_capacitance`` line, the only difference of its file, enters no arc of
the model. ``scripts/compare_liberty_models.py`` found 0.0000 ns in every
port group at every corner.

View minus sign-off, ``func`` mode, pile-up revision (the base lies within
0.06 ns of it, and the ``shift`` mode within 0.001 ns of ``func``):

=========== =================== =================== ================== ==================
Corner      Input setup (ns)    Input hold (ns)     Output setup (ns)  Output hold (ns)
=========== =================== =================== ================== ==================
slow        +0.012 to +0.204    +0.113 to +0.261    -0.006 to +0.001   -0.000 to +0.006
typ         -0.002 to +0.131    +0.071 to +0.171    -0.006 to +0.003   -0.001 to +0.005
fast        +0.002 to +0.090    +0.047 to +0.113    -0.006 to +0.004   -0.004 to +0.006
=========== =================== =================== ================== ==================

The inputs read higher on the view by the derates' share of their paths
inside the block, as the bound allows. The ports closest to their bound lay 0.017 ns inside it,
``tower_data[317]`` of the base and ``tower_data[313]`` of the pile-up
revision, both on hold at the slow corner (+0.119 ns and +0.120 ns against
bounds of +0.135 ns and +0.137 ns). Not compared, and listed by the script: the clocks and
resets (as in the nominal check), ``scan_enable`` and ``test_mode``, which the
modes hold constant, and the 24 inputs that reach no pin.

Seen to fail
------------

The list check, given the platform's list on the command line on a copy of
the base-metal hand-off (``make check-liberty-slow REVISION=base-metal
HANDOFF_ROOT=build/handoff-h5 LIBS_slow="$FLOW_HOME/.../sg13g2_stdcell_slow_1p08V_125C.lib
$FLOW_HOME/.../RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"``), failed
all three flat sessions and the target::

    liberty list: FAIL, build/handoff-h5/base-metal-work/liberty_slow/view.log read
      /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      /opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
      where sign-off read at slow_1p08V_125C
      /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      /var/cache/jfr/r13build/signoff/base-metal/liberty/.../RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
    make: *** [scripts/handoff.mk:246: check-liberty-slow] Error 1

It failed on the SRAM file alone, since sign-off's standard-cell file is the
platform's. The comparison with sign-off's port slacks failed, on copies of
the base-metal report at the slow corner, where one input's setup slack was
lowered by 0.1 ns (``tower_data[5]: setup sign-off 2.4378, view 2.6730
(+0.2352) outside [-0.0035, +0.1521]``), where one output's hold slack was
raised by 0.1 ns (``jet_data[3]``), on a report cut short (no end row) and on
a missing run folder, each with exit status 1.

Weakness
--------

A view that is too pessimistic on an input by less than that port's derate
share (0.07 to 0.25 ns at the slow corner) passes the comparison with
sign-off: the same ``tower_data[5]`` with its setup slack raised by 0.1 ns
passed. An optimistic view is caught to within 0.010 ns of the derived bound.
Closing the gap needs each port's margin to its second path, and was not
done. The nominal check against flat timing, which holds every port to
0.010 ns either way, still covers both directions on the same Liberty list.
