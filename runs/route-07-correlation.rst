Correlation of the flow's timing with sign-off (route-07)
=========================================================

The flow read setup 0.03 to 0.26 ns better than sign-off on the base
(route-03, route-04) and 0.05 to 0.06 ns better on the pile-up's failing paths
(route-06), so its repair worked to the wrong figure. The cause was found on
the routed pile-up layout of route-06, whose sign-off slack check had failed
by 0.037 ns at the slow corner.

Cause
-----

Sign-off extracts the routed layout itself, once, with the kit's OpenRCX rules
and the technology's via resistances (20 ohm a cut on Via1 to Via4, 22 on
Cont), and writes the slow corner with the capacitance unit scaled to 1.12 pF
and the fast corner to 0.88 pF. The flow's final report read one SPEF, written
by the router's own extraction, for both corners. The two extractions of the
same DEF differ:

=============================== ============== ==============
route-06, pile-up               router         sign-off
=============================== ============== ==============
nets                            144,895        144,871
capacitance, sum (pF)           1,910.15       1,866.16
resistor segments               667,676        927,081
resistance, sum (Mohm)          7.62           30.54
=============================== ============== ==============

The router's extraction has a quarter of the resistance (the vias are missing
from its networks) and 2% more capacitance, and the flow gave it no corner
scaling. OpenROAD's extraction of the final DEF with the same rules gives
sign-off's file exactly (same totals). Timed with each file in OpenROAD at the
slow corner, the worst ends of route-06 read:

=============================================== ========= =======================
parasitics                                      slack     worst end
=============================================== ========= =======================
router's SPEF (the flow's figure)               +0.02     bias_less_offset_q[11]
router's SPEF, capacitance x1.12                -0.09     bias_less_offset_q[11]
sign-off's SPEF                                 -0.04     candidates[143]
sign-off's slack check                          -0.037    candidates[143]
=============================================== ========= =======================

Derates (5% on cells and nets) and clock reconvergence pessimism were the same
in both, since both read the committed SDC.

Fix
---

- Every routed stage is extracted again as sign-off does it (flow/extract.tcl,
  in OpenROAD from the stage's DEF), and the corner files are written by
  scaling the capacitance unit. The final report and the ECO stage read these
  files one corner each.
- The estimates before routing scale the platform's wire capacitance by 1.12
  at the slow corner and 0.88 at the fast one, with the technology's via
  resistances (flow/layer_rc.tcl), and setup repair keeps a margin of 0.06 ns,
  the measured gap.
- A scripted ECO stage (flow/eco.tcl) repairs setup and, where an end comes
  within 0.02 ns, hold on the routed layout against the sign-off extraction,
  legalises only new and resized cells, removes the wires of every net whose
  pins changed or moved, and routes them again incrementally with antenna
  repair.

Check
-----

The ECO stage was first run on route-06 itself. It repaired 12 setup ends by
resizing, and (in that first version) padded 3,199 ends for hold, which the
stage now leaves alone unless an end comes near a miss. The router ended with
no violation and no antenna. Then, on the same routed layout:

=============================== =========== ===========
route-06 after the ECO          flow        sign-off
=============================== =========== ===========
setup, slow (ns)                +0.040      +0.040271
hold, worst (ns)                +0.068      +0.067854
=============================== =========== ===========

Sign-off's slack check (``--only slack``) then failed only on its pending row,
which had nothing left to fail. From here on, the flow's and sign-off's worst
setup are recorded side by side for each layout that goes to sign-off
(runs/runs.csv, columns wns_ns and signoff_wns_ns).
