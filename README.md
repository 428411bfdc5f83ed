# qlc_ldpc

`qlc_ldpc` is a joint soft detector and layered LDPC decoder for one QLC
wordline stripe of 4,608 cells, which holds one codeword of each of its four
pages. A demapper turns 5-bit read bins into page LLRs with the other pages'
extrinsic information, and two min-sum engines decode the rate-8/9
quasi-cyclic code (circulant 32, 16 layers, 144 block columns) until every page
converges or the iteration limit is reached. The block is a flat hard macro on
ASAP7 at 1.2 GHz with ten single-port SRAMs, an AXI4-Stream input and output,
an APB4 register port and one interrupt.

![Final layout coloured by unit](runs/qlc_ldpc_units.png)

The final layout of the release, with its cells coloured by unit over the ten
SRAM macros and the pin groups (`make picture_units`). The bins enter on the
west edge, the demapper fills the band between the macro rows, each engine
with its rotator and lanes sits in the channel between its posterior and edge
macros, and the results leave the east edge.

**Release 1.0 is commit `1281d89`.** Its release sign-off
(`runs/signoff-release.rst`) ran `make signoff` with the command's release
bars on a clean clone of that commit and ended **SIGNOFF PASS** with 29
checks passed, nothing open and every own check passing. The hand-off views
and the figures of the integration notes come from that build.

## Targets and results

The specification's targets against the measured results of the release run
(`signoff-release`, commit `1281d89`) are listed below.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS and FF, both modes | 833 ps | +78.9 ps worst slack on extracted parasitics | `signoff-release`, `1281d89` |
| Hold at SS and FF, both modes | met | +8.8 ps | `signoff-release` |
| Cycles an iteration at 16 lanes | at most 5,400 | 5,204 | `signoff-release` (bench `test=workload`) |
| Die area | 67,500 to 69,000 um2 | 68,891 um2 (320.544 x 214.920 um, fixed) | `signoff-release` |
| Placed cells | about 48,000, at most 96,000 | 82,494 in the final layout, 152 tie cells among them (72,325 synthesised) | `signoff-release` |
| Engine latency | 7 cycles | 7 on each of 8,064 pass-2 reads at the SRAM wrapper ports | `signoff-release` (`latency`) |
| Demapper latency | at most 12 cycles | 11 at the SRAM wrapper ports | `signoff-release` (`latency`) |
| SLVT share | at most 35% | 4.14% of cells, 3.15% of cell area | `signoff-release` (`slvt_share`) |
| Idle standard-cell power | at most 15% of full load | 14.57% at the worst of three seeds (14.55% to 14.57%) | `signoff-release` (`idle_power`) |
| Static IR drop | 2% per rail | 1.35% VDD, 1.27% VSS | `signoff-release` |
| Power at full load | none | 109.7 mW at TT, SRAMs estimated | `signoff-release` |
| Starting utilisation, outline | 52%, about 3:2 | 52.00%, 1.502 | `signoff-release` (`outline`) |
| Clock tree (own targets) | spread 41.7 ps, insertion 350 ps, SRAM lead 45 to 75 ps at FF | spread 25.2 ps at SS, insertion 307.0 ps, SRAM lead 56.9 to 65.7 ps at FF | `signoff-release` (`clock_tree`) |
| Port register skew | 41.7 ps | 16.6 ps at SS | `signoff-release` |
| DRC beyond a stock block's | none | none (146 of 726 windows) | `signoff-release` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff-release` |
| Coverage, lines and branches | 90% | 100% and 99.7% | `signoff-release` |
| Sign-off (all checks) | SIGNOFF PASS | PASS with the release bars, 29 passed | `signoff-release` |

## Closed and open

Closed: the specification, interface, integration and review documents, the
code table generator with its checks, the reference model and the
self-checking testbench (twelve runs, bit-exact), the RTL at full size with all
ten macros, the floorplan with a fixed outline and the power grid, scan swap
and 16 chains, the clock tree with the SRAM clocks ahead of the registers,
routing, the ECO stage on extracted wires, fill, GDS and the hand-off views.
The unknown values of the four-state gate-level runs were traced to the cell
models' pessimism, and the RTL and netlist pass from random register and SRAM
contents (`runs/x-trace.rst`). The idle check judges the worst of three seeds
(`runs/idle-seeds.rst`).

Open: nothing is listed in `signoff/pending`. The weaknesses that remain are
written down in the run records: the idle ratio has a margin of about 0.4
points on one workload, four mutants survive (`runs/mutants-second.rst`),
the SRAM timing and power rest on typical-only views and the specification's
estimates, and the placed cell count is far above the 48,000-cell estimate
(specification, section 7.5).

## Using the repository

The tools are listed in `tools/README.rst`. The project needs the sign-off
command `signoff`, which is installed on the machine and judges what the
project builds, the ASAP7 platform of the open flow in `$FLOW_HOME`, Python 3
and GNU make.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: code table, unit benches, sign-off function checks with mutants, placement with its gates, floorplan check, equivalence of the placed netlist, early sign-off |
| `make place` | synthesis, floorplan and placement at the chosen 16 lanes |
| `make place LANES=32` | the same at 32 lanes, in `build/qlc_ldpc-lanes32` |
| `make gds` | clock tree, routing, the ECO stage on extracted wires, fill and the merged GDS |
| `make picture_units` | the picture of the final layout coloured by unit |
| `make random_start` | the RTL and the final netlist from random register and SRAM contents |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make handoff_tables HANDOFF_RUN=NAME` | the figures of the integration notes from one build (`doc/handoff_figures.rst`) |
| `make views` | the hand-off views (LEF, SS and FF timing models, netlist, SPEF, GDS, SDC of each mode) in `build/qlc_ldpc/views` |
| `make signoff` | every stage to the GDS, the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make code` | regenerates the code table and compares it with the committed one |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the integration notes (`integration.rst`) and
the review record (`design_review.rst`). Run records are in `runs/`.
