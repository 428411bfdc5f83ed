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

The final layout of the release 2.1 candidate of commit `7fa7047`, at 32
lanes an engine, with its cells coloured by unit over the ten SRAM macros and
the pin groups (`make picture_units`). The bins enter on the west edge, the
demapper fills the band between the macro rows, each engine with its rotator
and lanes sits in the channel between its posterior and edge macros, and the
results leave the east edge. The short mint-green bars are the islands of
spare cells.

**Release 2.0 (commit `5bf3bda`, `runs/signoff-32-release.rst`) stays the
signed-off release.** Release 2.1 is not signed off yet. It keeps release
2.0's function, ports, outline, pin positions, clocks, modes, scan chains and
latencies, and adds islands of spare cells in the base layers, a version byte
of `ID` that a metal change can set, and a stage that makes and signs off a
change in the metal and via layers alone (specification, section 12;
integration notes, section 9). Its candidate of commit `7fa7047` passed the
release sign-off (`runs/signoff-21-release.rst`: SIGNOFF PASS with the
release bars, 29 checks, all twelve own checks), but the pin placer had put
296 of its 326 pins elsewhere along the same edges than release 2.0, which a
parent laid out for 2.0 cannot take. The floorplan now places every pin from
release 2.0's pin table (commit `4474211`), and with it 77 islands (commit
`8c62ba1`). That layout passed the island, floorplan and scan checks and the
partial sign-off recorded in `runs/spare-cells.rst`; its whole recorded and
release sign-off runs are still to be made. The planned first change,
`CTRL.FULL_ITER`, was laid through the metal-only stage as a trial and fits
the islands (`runs/trial-full-iter.rst`); it is not part of the release.

**Release 1.0 is commit `1281d89`, at 16 lanes an engine**
(`runs/signoff-release.rst`), with 5,204 cycles an iteration against the
5,400 that the specification allows at 16 lanes. The 16-lane configuration
can still be built with `LANES=16` and the release 1.0 outline, but it is not
signed off against the present limits.

## Targets and results

The specification's targets against the measured results of the release run
of the 2.1 candidate (`signoff-21-release`, commit `7fa7047`, not released for
its pins), with release 2.0's release run beside them, are listed below. The
worst paths and the own checks' details are in the recorded sign-off's
record (`runs/signoff-21-record.rst`), whose figures are the same.

| Target | Specification | 2.1 measured | 2.0 |
|---|---|---|---|
| Core clock, setup at SS and FF, both modes | 833 ps | +18.8 ps worst slack on extracted parasitics | +32.3 ps |
| Hold at SS and FF, both modes | met | +9.0 ps (FF), +27.4 ps (SS) | +8.7 ps, +26.6 ps |
| Shift mode setup at SS | met | +979 ps | +1,010 ps |
| Cycles an iteration | at most 3,000 | 2,900 | 2,900 |
| Die area | 69,500 to 72,000 um2 | 70,626 um2 (324.540 x 217.620 um, fixed) | 70,626 um2 |
| Placed cells | about 48,000, at most 96,000 | 89,532 in the final layout, 1,444 of them spare (78,446 synthesised) | 88,539 |
| Pin positions | those of release 2.0 | 296 of 326 moved along their edges (fixed at `4474211`, not yet signed off) | - |
| Spare cells | islands within 30 um of every register, 20 um of the control units' | 76 islands of 19; 28.0 um and 17.4 um at most (77 islands since `8c62ba1`: 25.3 and 17.8 um) | none |
| Engine latency | 7 cycles | 7 on each of 8,064 pass-2 reads | 7 |
| Demapper latency | at most 12 cycles | 11 | 11 |
| SLVT share | at most 35% | 3.10% of cells, 2.52% of cell area | 3.63% |
| Idle standard-cell power | at most 15% of full load | 13.23% at the worst of three seeds | 12.05% |
| Static IR drop | 2% per rail | 1.47% VDD, 1.34% VSS | 1.36%, 1.21% |
| Power at full load | none | 118.8 mW at TT, SRAMs estimated | 117.4 mW |
| Layer-control fan-out after placement | at most 32 sinks | 28 at most, on 2,490 registers | 27 |
| Scan | 16 chains, shift through every chain | chains 0 to 14 of 1,284 to 1,285 flops, chain 15 of 1,203 on `clk_apb`, 0 bits missed | the same |
| Clock tree (own targets) | spread 41.7 ps, insertion 350 ps, SRAM lead 45 to 75 ps at FF | spread 21.8 ps at SS, insertion 314.5 ps, SRAM lead 59.3 to 63.4 ps | 16.0, 299.8, 56.2 to 63.5 ps |
| Port register skew | 41.7 ps | 10.6 ps at SS | 7.1 ps |
| Signal layers | M1 to M7 | M2 to M7, power on M8 and M9 | the same |
| DRC beyond a stock block's | none | none | none |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | the same |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | the same |
| Sign-off (all checks) | SIGNOFF PASS | PASS with the release bars, 12 own checks passed (candidate not released) | PASS, 11 own checks |

## Closed and open

Closed: the specification, interface, integration and review documents, the
code table generator with its checks, the reference model and the
self-checking testbench (twelve runs, bit-exact), the RTL at full size with
32 lanes an engine and all ten macros, the floorplan with a fixed outline,
the power grid and the spare-cell islands, scan swap and 16 chains, the clock
tree with the SRAM clocks ahead of the registers, routing, the ECO stage on
extracted wires, fill, GDS, the hand-off views, the base digest and the
metal-only change stage with its trial. Release 2.1's islands, version field
and first passes are recorded in `runs/spare-cells.rst` and
`runs/island-check.rst`, the change stage in `runs/metal-change.rst`, the
worst path against releases 1.0 and 2.0 in `runs/worst-path.rst`, and the
review cases R23 to R27 in `doc/design_review.rst`.

Open: release 2.1's whole recorded and release sign-off runs on the layout
with release 2.0's pins, and the trial change laid again on that base.
Nothing is listed in `signoff/pending`. The weaknesses that remain are
written down in the run records: five mutants survive the top-level bench,
two of which only the unit benches catch (`runs/mutants-32.rst`), the
top-level bench does not see a beat taken before the table after a core
reset, which only the `first_beat` probe checks, the SRAM timing and power
rest on typical-only views and the specification's estimates, the placed
cell count is far above the 48,000-cell estimate (specification, section
7.5), the worst setup slack fell to +18.8 ps from synthesis and placement
rather than the islands themselves (`runs/worst-path.rst`), the idle ratio
rose by 1.2 points with the spares' clock pins, and the trial change's
script names nets that the base's repair steps created, which the digest
check guards (`runs/trial-full-iter.rst`).

## Using the repository

The tools are listed in `tools/README.rst`. The project needs the sign-off
command `signoff`, which is installed on the machine and judges what the
project builds, the ASAP7 platform of the open flow in `$FLOW_HOME`, Python 3
and GNU make.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: code table, unit benches, the first-beat probe, sign-off function checks with mutants, placement with its gates, the island check of the placement, floorplan check, equivalence of the placed netlist, early sign-off |
| `make place` | synthesis, floorplan and placement at 32 lanes |
| `make place LANES=16` | the same at 16 lanes with the release 1.0 outline, in `build/qlc_ldpc-lanes16` (not signed off) |
| `make congestion` | a global route of the placement, without saving, drawn on the placed picture |
| `make first_beat` | the bench's core reset runs with a probe that follows each reset to the first accepted bin beat |
| `make gds` | clock tree, routing, the ECO stage on extracted wires, fill and the merged GDS |
| `make picture_units` | the picture of the final layout coloured by unit |
| `make check_islands` | the spare-cell islands of the final layout: mix, ties, clocks, open outputs, chains and distances |
| `make base_digest`, `make check_base` | the digest of the routed base, and the rebuilt base compared with `eco/base.digest` |
| `make metal_change CHANGE=NAME` | a metal-only change (`eco/NAME/`) laid on the rebuilt base, with its GDS and views in `build/qlc_ldpc-NAME` |
| `make signoff-change CHANGE=NAME` | the change's sign-off run: frozen base layers, equivalence with the patched RTL, crossings, slack |
| `make random_start` | the RTL and the final netlist from random register and SRAM contents |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make handoff_tables HANDOFF_RUN=NAME` | the figures of the integration notes from one build (`doc/handoff_figures.rst`) |
| `make views` | the hand-off views (LEF, SS and FF timing models, netlist, SPEF, GDS, SDC of each mode) in `build/qlc_ldpc/views` |
| `make signoff` | every stage to the GDS, the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make code` | regenerates the code table and compares it with the committed one |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the integration notes (`integration.rst`) and
the review record (`design_review.rst`). Run records are in `runs/`.
