# Soure-JFR

Soure-JFR is one calorimeter trigger slice of a level-1 trigger ASIC, hardened
flat as the block `jfr_slice` in IHP SG13G2 at 160.32 MHz. Every bunch
crossing it receives a frame of 5 eta by 16 phi core towers and their halo,
finds jets as local maxima of 3x3 window sums, and sends the eight highest
east, two per cycle. Ten SRAMs keep every crossing's towers for 128 crossings,
and on a level-1 accept three crossings and the jet list are copied into a
two-SRAM derandomizer and streamed out as a CRC-protected fragment.
Configuration and status sit behind AXI4-Lite. The block comes in two
revisions in one outline with identical pins: the base, and the pile-up
revision, which subtracts the previous crossing's row mean before the seed
test. The number of eta rows was set to 5 (of the accepted 5 to 8) because
that synthesis comes nearest the planned 95,000 cells.

![routed base layout](runs/route-05-base.png)

## Targets and results

Figures of the base, from the layout built at commit `935ffee` (RTL frozen at
`23c008e`), judged by the sign-off run recorded in `runs/signoff-01.rst`.

| Target | Limit | Measured |
|---|---|---|
| Core clock, slow corner with 5% OCV | 6.237 ns | setup slack +0.102 ns (func), +0.042 ns (shift) |
| Hold, slow and fast corners | 0 ns | +0.151 ns slow, +0.046 ns fast |
| Jet latency | at most 14 cycles | 11 cycles (bench `workload`) |
| Accept rate, suppression off | one per 160 cycles | 59 cycles a fragment (bench `workload`) |
| Cells | about 95,000 planned | 96,624 synthesized |
| Outline | about 1.4 : 1, long side east-west | 2815.20 um x 2018.52 um (1.39 : 1) |
| Die area, fixed at RTL freeze | at most 5,682,540 um2 | 5,682,540 um2 (both revisions) |
| Utilization at start | 63% final netlist, base near 58% | pile-up 63.0%, base 60.6% |
| Static IR drop per rail | 3% | 0.13% |
| Router violations, DRC, LVS | none | none (kit's main DRC rules) |
| Power, workload | | 107 mW |

The measured jet latency is from the first jet word to the last tower word of
its crossing. The IR drop assumes TopMetal2 feed rails 400 um apart.

## What is closed and what is open

Closed for the base: the RTL and its testbench (11 runs, coverage and mutants),
equivalence of the synthesized and the routed netlist with the RTL, and a
whole sign-off run on the routed layout in which every check passed but
`record`, whose row was then recorded. The project's own checks pass: the scan
shift through all 16 chains, the four-state reset check, the clock report and
the layout check (`runs/route-05-scan-and-clocks.rst`).

Open:

- The base is not signed off: no single `make signoff` run from a clean
  checkout has yet given SIGNOFF PASS.
- The pile-up revision is laid out in the base's outline with identical pins,
  but misses setup by 0.037 ns at the slow corner (`signoff/pending`) and has
  not had a whole sign-off run.
- The kit's extra DRC rules and the density rules are not run.
- The hand-off views (`make handoff`: GDS, LEF, Liberty at the slow, typical
  and fast corners, netlist, SPEF, SDC and pin order) are built but were not
  checked against a chip-level run.

## Building and testing

The test command, which the landing check runs, is

    make ci

It runs the sign-off command on the function (lock, design, bench, coverage,
mutants), synthesizes, lays the base out through detailed routing, holds the
placed layout to the floorplan and scan targets, runs the early constraint
check, checks the routed layout for router violations and slack against
`signoff/pending`, and proves the final netlist equal to the RTL.
`make signoff` runs the whole sign-off on the routed layout and then the
project's own checks, and `make handoff` writes the hand-off views to
`build/handoff/`. `make REVISION=pileup final` builds the pile-up
revision.

The project needs the machine's `signoff` command (version 1.6d), which is the
project's sign-off, and the tools listed in `tools/README.rst` (synthesis,
place and route, simulation and equivalence tools, OpenROAD-flow-scripts,
OpenROAD, KLayout, Verilator and the IHP SG13G2 PDK). Build outputs go to
`build/`, which may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, unit testbenches and the scan bench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | the SDC of the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, clock tree and repair scripts |
| `tools/` | the make includes, synthesis script and hooks of the tools |
| `eco/pileup/` | the pile-up revision as patches to a copy of the RTL and testbench |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, plan, integration notes and review table |
| `runs/` | the run table and records |
| `scripts/` | the project's own checks |
