# qlc_ldpc

`qlc_ldpc` is a joint soft detector and layered LDPC decoder for one QLC
wordline stripe of 4,608 cells, which holds one codeword of each of its four
pages. A demapper turns 5-bit read bins into page LLRs with the other pages'
extrinsic information, and two min-sum engines of 32 lanes decode the rate-8/9
quasi-cyclic code (circulant 32, 16 layers, 144 block columns) until every page
converges or the iteration limit is reached. The block is a flat hard macro on
ASAP7 at 1.2 GHz with ten single-port SRAMs, an AXI4-Stream input and output,
an APB4 register port and one interrupt.

![Final layout coloured by unit](runs/qlc_ldpc_units.png)

The final layout at 32 lanes an engine, with its cells coloured by unit over
the ten SRAM macros and the pin groups (`make picture_units`). The bins enter
on the west edge, the demapper fills the band between the macro rows, each
engine with its rotator and lanes sits in the channel between its posterior
and edge macros, and the results leave the east edge.

**Release 2.0 is commit `5bf3bda`, at 32 lanes an engine.** Its release
sign-off (`runs/signoff-32-release.rst`) ran `make signoff` with the
command's release bars on a clean clone of that commit and ended **SIGNOFF
PASS** with 29 checks passed, nothing open and all eleven own checks passing.
Every figure equals that of the recorded sign-off (`runs/signoff-32-record.rst`,
commit `07bdf67`), and the final layout is the same. An iteration takes 2,900
cycles against the specification's 3,000. The hand-off views and the figures
of the integration notes come from the release build.

**Release 1.0 is commit `1281d89`, at 16 lanes an engine.** Its release
sign-off (`runs/signoff-release.rst`) ended SIGNOFF PASS, with 5,204 cycles
an iteration against the 5,400 that the specification allows at 16 lanes.
The 16-lane configuration can still be built with `LANES=16` and the release
1.0 outline, but it is not signed off against the present limits, which it
cannot meet (5,204 cycles, a die of 68,891 um2). Release 1.0 is its
signed-off form.

## Targets and results

The specification's targets against the measured results of the release run
(`signoff-32-release`, commit `5bf3bda`) are listed below. Its worst paths
and the own checks' details are in the recorded sign-off's record, whose
figures are the same.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS and FF, both modes | 833 ps | +32.3 ps worst slack on extracted parasitics | `signoff-32-release` |
| Hold at SS and FF, both modes | met | +8.7 ps | `signoff-32-release` |
| Cycles an iteration | at most 3,000 | 2,900 | `signoff-32-release` (bench `test=workload`) |
| Die area | 69,500 to 72,000 um2 | 70,626 um2 (324.540 x 217.620 um, fixed) | `signoff-32-release` |
| Placed cells | about 48,000, at most 96,000 | 88,539 in the final layout (78,479 synthesised) | `signoff-32-release` |
| Engine latency | 7 cycles | 7 on each of 8,064 pass-2 reads at the SRAM wrapper ports | `signoff-32-release` (`latency`) |
| Demapper latency | at most 12 cycles | 11 at the SRAM wrapper ports | `signoff-32-release` (`latency`) |
| SLVT share | at most 35% | 3.63% of cells, 2.50% of cell area | `signoff-32-release` (`slvt_share`) |
| Idle standard-cell power | at most 15% of full load | 12.05% at the worst of three seeds (12.02% to 12.05%) | `signoff-32-release` (`idle_power`) |
| Static IR drop | 2% per rail | 1.36% VDD, 1.21% VSS | `signoff-32-release` |
| Power at full load | none | 117.4 mW at TT, SRAMs estimated | `signoff-32-release` |
| Starting utilisation, outline | 52%, about 3:2 | 52.00%, 1.501 | `signoff-32-release` (`outline`) |
| Layer-control fan-out after placement | at most 32 sinks | 27 at most, on 2,490 registers | `signoff-32-release` (`check_floorplan`) |
| Scan | 16 chains, shift through every chain | chains 0 to 14 of 1,284 to 1,285 flops, chain 15 of 1,203 on `clk_apb`, 0 bits missed | `signoff-32-release` (`scan_sim`) |
| Clock tree (own targets) | spread 41.7 ps, insertion 350 ps, SRAM lead 45 to 75 ps at FF | spread 16.0 ps at SS, insertion 299.8 ps, SRAM lead 56.2 to 63.5 ps at FF | `signoff-32-release` (`clock_tree`) |
| Port register skew | 41.7 ps | 7.1 ps at SS | `signoff-32-release` |
| Signal layers | M1 to M7 | M2 to M7, power on M8 and M9 | `signoff-32-release` |
| DRC beyond a stock block's | none | none (146 of 726 windows) | `signoff-32-release` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff-32-release` |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | `signoff-32-release` |
| Sign-off (all checks) | SIGNOFF PASS | PASS with the release bars, 29 passed, 11 own checks passed | `signoff-32-release` |

## Closed and open

Closed: the specification, interface, integration and review documents, the
code table generator with its checks, the reference model and the
self-checking testbench (twelve runs, bit-exact), the RTL at full size with
32 lanes an engine and all ten macros, the floorplan with a fixed outline and
the power grid, scan swap and 16 chains, the clock tree with the SRAM clocks
ahead of the registers, routing, the ECO stage on extracted wires, fill, GDS
and the hand-off views. The change from 16 to 32 lanes, its synthesis by
module, outline and first full pass are recorded in `runs/lanes-32.rst`, and
its review cases R19 to R22 in `doc/design_review.rst`.

Open: nothing is listed in `signoff/pending`. The weaknesses that remain are
written down in the run records: five mutants survive the top-level bench,
two of which only the unit benches catch (`runs/mutants-32.rst`), the
top-level bench does not see a beat taken before the table after a core
reset, which only the `first_beat` probe checks, the SRAM timing and power
rest on typical-only views and the specification's estimates, and the placed
cell count is far above the 48,000-cell estimate (specification, section
7.5).

## Using the repository

The tools are listed in `tools/README.rst`. The project needs the sign-off
command `signoff`, which is installed on the machine and judges what the
project builds, the ASAP7 platform of the open flow in `$FLOW_HOME`, Python 3
and GNU make.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: code table, unit benches, the first-beat probe, sign-off function checks with mutants, placement with its gates, floorplan check, equivalence of the placed netlist, early sign-off |
| `make place` | synthesis, floorplan and placement at 32 lanes |
| `make place LANES=16` | the same at 16 lanes with the release 1.0 outline, in `build/qlc_ldpc-lanes16` (not signed off) |
| `make congestion` | a global route of the placement, without saving, drawn on the placed picture |
| `make first_beat` | the bench's core reset runs with a probe that follows each reset to the first accepted bin beat |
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
