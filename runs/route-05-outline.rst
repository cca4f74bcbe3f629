Outline at RTL freeze (route-05)
================================

The outline was sized for the pile-up netlist at 63% of the core, as the
requirement asks of the final netlist (doc/plan.rst, Outline). The core went
from 2864.16 um by 2037.42 um (5.836 mm2, base at 57.9%) to 2795.04 um by
1995.84 um (5.578 mm2), and the die to 2815.20 um by 2018.52 um. The base
starts at 60.6%. The netlist is the 5-row synthesis after the fragment
builder's gear-register change (96,624 cells). `make synth final` took about
4 minutes on eight threads.

The SRAM gaps narrowed from 274 um to 220.64 um. Global routing started with
41,008 overflowing tracks and ended at 928 on 851 gcell edges, against 641 on
the larger core. Detailed routing left no violation.

==================== =========== ===========
figure               route-04    route-05
==================== =========== ===========
core (mm2)           5.836       5.578
utilization, start   57.9%       60.6%
utilization, routed  64%         66.6%
setup, flow (ns)     +0.27       +0.28
hold, flow (ns)      +0.06       +0.04
hold buffers         2,762       3,304
overflow at GRT      641         928
router violations    0           0
==================== =========== ===========

Slack figures are the flow's, from one extraction for both corners; sign-off
extracts each corner itself (full-snap2, runs/signoff-01.rst). The routed
picture is runs/route-05-base.png.
