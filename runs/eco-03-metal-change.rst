eco-03: the metal-only change of release 1.3
============================================

Release 1.3 makes ``DROPPED_BCS`` hold 0xFFFF until a core reset or a counter
clear and reads release 3 in ``ID`` (the specification's section Saturation of
DROPPED_BCS). It is made on the release 1.2 final routed databases of
``base-spare`` and ``pileup-spare`` in Metal1 to Metal4 alone, with spare gates
and existing nets (the plan's section Metal-only change (release 1.3)). The
revisions are ``base-metal`` and ``pileup-metal``. The figures below are of
commit ``d54073d``, at four threads in every layout step. Rebuilt from that
commit, both layouts came out with the same netlists as the runs before it
(MD5 ``391e3e97`` base, ``61097812`` pile-up), on which the saturation run
passed (runs/saturation-01-long-run.rst).

Plan
----

``scripts/metal_plan.py`` found by name and structure, in each release 1.2
final DEF, the 16 count flip-flops, the count's active-low increment (the
input of the XOR with Q0 in bit 0's cone), the clear register's tree and the
word-0 read decode that release 1.1 added (``eco_clear_id_read``). It checked
that the increment has loads only in the count's next-state logic and that
this logic has no input besides the Q nets, the clear, the core reset and the
increment. The plan, written before the stage's final run, is the committed
``eco/metal/<revision>/plan.txt``, and the stage rebuilds it and stops if it
differs.

.. list-table:: Increment, clear and ``ID`` nets
   :header-rows: 1

   * - Net
     - Base
     - Pile-up
   * - increment, active low (loads)
     - ``_031597_`` (3)
     - ``net43021`` (7)
   * - clear used
     - ``u_registers.counter_clear`` (the register's Q)
     - ``u_registers.counter_clear``
   * - read data bit 13's D
     - ``_001408_``
     - ``_001330_``
   * - word-0 read
     - ``eco_clear_id_read_out``
     - ``eco_clear_id_read_out``

The gates, with each input's leg in x plus y between cell centres to the
nearest pin of its net, or to the gate that drives a new net:

.. list-table:: Base (``base-metal``)
   :header-rows: 1

   * - Gate
     - Spare
     - Inputs and legs (um)
   * - pairs 2/8, 9/10, 12/13, 14/15
     - spare_7_9 nand2_0, nand2_1, a21oi_0, o21ai_0
     - 162.3/141.1, 131.2/113.0, 122.5/109.1, 120.2/105.4
   * - fours 2, 9; half
     - spare_7_9 nor2_0, nor2_1; and2_0
     - 25.7/23.6, 8.1/24.9; 8.3/22.9
   * - pairs 0/1, 3/4, 5/6, 7/11
     - spare_6_10 nand2_0, nand2_1, o21ai_0, a21oi_0
     - 191.2/166.6, 206.6/172.1, 148.9/184.3, 168.1/181.6
   * - fours 0, 3; half
     - spare_6_10 nor2_1, nor2_0; and2_0
     - 22.1/11.6, 12.8/10.7; 31.3/5.0
   * - all ones (NAND of the halves)
     - spare_7_10_a21oi_0
     - 194.2/196.3
   * - saturated (NOR with the clear)
     - spare_7_10_nor2_1
     - 17.3/53.9
   * - blocked increment (OR), 3 loads
     - spare_7_10_or2_0
     - 104.7/5.0; loads 124.2, 104.7, 105.7
   * - ``ID`` bit 13 (OR)
     - spare_7_9_or2_0
     - 129.0/210.1; D pin 139.0

.. list-table:: Pile-up (``pileup-metal``)
   :header-rows: 1

   * - Gate
     - Spare
     - Inputs and legs (um)
   * - pairs 5/6, 10/11, 12/13, 14/15
     - spare_7_10 nand2_0, nand2_1, a21oi_0, o21ai_0
     - 65.1/101.0, 38.8/41.7, 36.9/34.0, 68.3/42.8
   * - fours 5, 12; half
     - spare_7_10 nor2_0, nor2_1; and2_0
     - 12.4/1.9, 2.2/14.5; 48.1/33.2
   * - pairs 0/1, 2/3, 4/7, 8/9
     - spare_6_10 nand2_1, a21oi_0, o21ai_0, nand2_0
     - 133.7/144.6, 139.8/156.2, 148.9/155.0, 169.7/142.1
   * - fours 0, 4; half
     - spare_6_10 nor2_1, nor2_0; and2_0
     - 13.8/29.6, 17.3/19.4; 12.5/9.7
   * - all ones (NAND of the halves)
     - spare_7_11_nand2_1
     - 165.7/366.2
   * - saturated (NOR with the clear)
     - spare_7_11_nor2_0
     - 1.9/227.5
   * - blocked increment (OR), 7 loads
     - spare_7_10_or2_0
     - 47.8/181.4; loads 47.8 to 87.7
   * - ``ID`` bit 13 (OR)
     - spare_7_11_or2_0
     - 189.4/182.0; D pin 214.8

The plan's expectation for timing came from release 1.2's slack at the slow
corner: +0.957 ns (base) and +0.828 ns (pile-up) through the increment's
loads, less about 0.4 ns for one OR2 and its legs, and +4.5 ns at the read
data register's D, less one OR2. The count's own path through the tree was
not estimated ahead of the first run, which showed it missing (below).

Stage
-----

Each step saves a database or DEF (``6_0_1_metal_netlist``,
``6_0_2_metal_scratch``, ``6_0_3_metal_routed``, ``6_0_4_metal``,
``6_1_fill``), and the final views follow as in every flow. Every net that
the change leaves alone is a special net in the scratch layout, so the router
routes the 48 changed nets around it. Detailed routing took 9 s (base) and
11 s (pile-up), and the whole chain to the GDS and the flow's final
report 2 min 56 s and 3 min 36 s. The router's last pass left no violation
on a changed net; the 5 (base) and 28 (pile-up) that it lists among held
nets alone lie in their rectangles in the scratch layout and are written to
``6_0_metal_route_held.rpt``. No cell was added, and the stage found no
antenna violation.

.. list-table::
   :header-rows: 1

   * - Layer
     - Base, wiring elements changed
     - Pile-up, wiring elements changed
   * - Metal1, Via1
     - 41, 191
     - 33, 181
   * - Metal2, Via2
     - 476, 288
     - 559, 382
   * - Metal3, Via3
     - 388, 128
     - 443, 118
   * - Metal4
     - 93
     - 85
   * - Via4, Metal5, TopVia1, TopMetal1
     - none
     - none

(Elements of the DEF's routing that differ between the release 1.2 and 1.3
final DEFs, in 48 nets of each layout.) In the base layout the increment and
Q0 kept their Metal5 wires and Via4s; each kept Via4 was a pin of its net
while the router rebuilt the wiring below.

Slack of the changed paths
--------------------------

Timed with ``scripts/metal_timing.tcl`` on the flow's extraction of each
final layout, one corner a session, worst slack through each pin of the plan
and the count's D pins.

.. list-table::
   :header-rows: 1

   * - Path, corner
     - Base, release 1.2 -> 1.3 (ns)
     - Pile-up, release 1.2 -> 1.3 (ns)
   * - count D pins, setup, slow
     - +0.957 -> +0.471
     - +0.828 -> +0.481
   * - count D pins, hold, fast
     - +0.165 -> +0.194
     - +0.197 -> +0.294
   * - read data bit 13's D, setup, slow
     - +4.507 -> +3.698
     - +4.451 -> +3.444
   * - read data bit 13's D, hold, fast
     - +0.164 -> +0.340
     - +0.239 -> +0.447
   * - any spare output, setup, slow
     - (none) -> +0.471
     - (none) -> +0.481
   * - any spare output, hold, fast
     - (none) -> +0.318
     - (none) -> +0.447

Sign-off
--------

``make signoff-revision SIGNOFF_FLAGS=--record`` ran the whole sign-off of
each layout at 12 jobs, one after the other with nothing but document
editing beside them, at commit ``d54073d``::

    SIGNOFF PASS jfr_slice-pileup-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS jfr_slice-base-metal: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base-metal``
     - ``pileup-metal``
   * - duration (with the layout rebuilt from the committed scripts)
     - 26 min
     - 35 min
   * - ``frozen``: cells added, moved, removed, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ``frozen``: nets rerouted (goal at most 48)
     - 48
     - 48
   * - ``frozen``: base layers, pins, pin order, outline, placement, clock
       tree, layers Via4 to TopMetal1
     - all 10 items pass
     - all 10 items pass
   * - equivalence with the synthesized patched RTL
     - pass
     - pass
   * - setup slack, ``func``, slow and fast
     - +0.326 ns, +2.222 ns
     - +0.115 ns, +2.216 ns
   * - hold slack, ``func``, slow and fast
     - +0.183 ns, +0.049 ns
     - +0.244 ns, +0.050 ns
   * - setup slack, ``shift``, slow
     - +2.179 ns (release 1.2: +2.188)
     - +2.026 ns (release 1.2: +2.046)
   * - power (workload, typical), IR drop
     - 111.4 mW, 0.16%
     - 116.7 mW, 0.16%
   * - DRC (main rules), LVS, antenna, router violations
     - none
     - none

Memory peaked at 41.5 GB during the pile-up sign-off. The first base
sign-off, run without ``--record``, passed every check but ``record``, which
fails a name that ``runs/signoff.csv`` lacks; the row comes from the second.

The own checks passed on both layouts: scan shift, clock report at both
corners, the layout check with the used spares (the spare clock item open as
listed, 33 and 20 clusters), the four-state reset check and the reset runs
from random start states. The worst reach from a cell to a free spare of a
kind that the change took is 368.2 um (base, OR2) and 314.6 um (pile-up,
OR2), within 400 um, and of the other kinds 215.3 um and 211.1 um, within
220 um. Each new item of the checks was seen to fail once on a changed copy
(runs/layout-04-metal-spare-checks.rst). The netlist was also proved equal to
the patched RTL with the equivalence tool outside sign-off, as the landing
check does.


Repeat, views and landing check
-------------------------------

The landing check (``.ci/run``) on a clean clone of ``4260b11`` with an empty
HOME, alone on the machine, passed in 22 min 27 s. It made the metal change
on both layouts that it routed, proved both netlists equal to the patched
RTL and ran the layout check on them, and its two final DEFs are byte for
byte those of the sign-off runs (MD5 ``4105d8b9`` base, ``ba3e5ac4``
pile-up), so the stage repeats exactly at its four threads.

The pin comparison of all eight final layouts passed (``make
check-pins-revisions``, 16 items). The hand-off views of both release 1.3
revisions were built and checked with ``make REVISION=base-metal
handoff-revision`` (and ``pileup-metal``) on the sign-off runs' parasitics:
the LEF abstract passed its check against the layout and against release
1.2's and is byte for byte release 1.2's, both SDC views read back with no
warning, and the spare list passed with 18 used spares and 54 connections
as listed, each used spare marked. ``make handoff`` of all eight layouts was
not run, since release 1.1's sign-off parasitics were no longer in the build
folder; the release run builds it.

What failed on the way
----------------------

- The first plan took each gate from the nearest free spare of its kind
  without regard to its pins. In the base layout the OR2 of cluster 6_10 has
  its output under a released Metal2 wire on the only track over the pin,
  and the router, with that wire held, left one Metal1 spacing violation at
  the neighbouring mux2. The planner now leaves out a spare whose pin has no
  Metal2 track free of other nets' wires (26 of the base's spares, 38 of the
  pile-up's, nearly all OR2s).
- The first tree crossed between clusters at every level, with weak gates
  driving legs of up to 340 um, and missed setup by 0.856 ns at the slow
  corner in the base layout (the count's path through six spares). Each half
  of the count is now reduced inside one cluster, and the halves cross once.
- Cutting only the branches of the tie nets that led to the taken inputs
  left their trunks over the taken pins, and the router found no clean
  access to them (shorts and spacing at seven pins). A tie net that loses an
  input is now routed again within its cluster; the other tie nets keep
  their wiring.

Not run here: the kit's extra DRC rules (runs/drc-02-metal-extra-rules.rst),
and the release run of eight layouts.
