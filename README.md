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

The final layout of release 2.1 (commit `3f22731`), at 32 lanes an engine,
with its cells coloured by unit over the ten SRAM macros and the pin groups
(`make picture_units`). The bins enter on the west edge, the demapper fills
the band between the macro rows, each engine with its rotator and lanes sits
in the channel between its posterior and edge macros, and the results leave
the east edge. The short mint-green bars are the islands of spare cells.

**Release 2.2 is in preparation and not yet released.** It is release 2.1
with one change in the metal and via layers alone, `CTRL.FULL_ITER` (bit 9
of `CTRL`), which makes every page of a stripe run to the iteration limit,
and the version byte of `ID` set to 2 (`0x514C4402`; interface, section
5.5). The change is laid on spare cells of the rebuilt 2.1 base by
`eco/full_iter/` (specification, section 12.4), so the silicon of 2.1 and
2.2 shares every base layer, and 12 masks are new (M2 to M7, V1 to V6;
integration notes, section 10). Its recorded run on commit `bc060d4`
(`runs/signoff-22-record.rst`) passed 28 of the sign-off command's 29
checks and all twelve own checks, and the base passed all 29 and its twelve
own checks on the same build. The `rtl` check could not pair the four
registers that stand on spare flops; the change script now names the nets
that carry them after the RTL registers, and a whole sign-off run of the
change on that layout (commit `94605d3`) ended SIGNOFF PASS with 30 checks.
The release run of base and change on one clean build has not been made.

**Release 2.1 is commit `3f22731`** (`runs/signoff-21-release.rst`: SIGNOFF
PASS with the release bars, all twelve own checks passed). It keeps release
2.0's function, ports, outline, pin positions, clocks, modes, scan chains and
latencies, so a parent laid out for release 2.0 takes it unchanged, and adds
77 islands of spare cells in the base layers, a version byte of `ID` that a
metal change can set, and a stage that makes and signs off a change in the
metal and via layers alone, from a committed digest of the routed base
(specification, section 12; integration notes, section 9). The planned first
change, `CTRL.FULL_ITER`, was laid on the release base through that stage as
a trial and fits the islands (`runs/trial-full-iter.rst`); it is not part of
the release.

**Release 2.0 is commit `5bf3bda`** (`runs/signoff-32-release.rst`), the
first at 32 lanes an engine, with the same footprint and pins and no spare
cells.

**Release 1.0 is commit `1281d89`, at 16 lanes an engine**
(`runs/signoff-release.rst`), with 5,204 cycles an iteration against the
5,400 that the specification allows at 16 lanes. The 16-lane configuration
can still be built with `LANES=16` and the release 1.0 outline, but it is not
signed off against the present limits.

## Targets and results

The specification's targets against the measured results of release 2.1's
release run (`signoff-21-release`, commit `3f22731`), with the recorded run
of the 2.2 change (`signoff-22-record`, commit `bc060d4`) and release 2.0's
release run beside them, are listed below. The worst paths and the own
checks' details are in the records (`runs/signoff-21-record.rst`, whose
figures are those of 2.1's release run, and `runs/signoff-22-record.rst`).

| Target | Specification | 2.1 measured | 2.2 change, recorded | 2.0 |
|---|---|---|---|---|
| Core clock, setup at SS and FF, both modes | 833 ps | +14.6 ps worst slack on extracted parasitics | +14.5 ps | +32.3 ps |
| Hold at SS and FF, both modes | met | +9.3 ps (FF), +26.8 ps (SS) | +5.2 ps (FF), +24.0 ps (SS) | +8.7 ps, +26.6 ps |
| Shift mode setup at SS | met | +901 ps | +902 ps | +1,010 ps |
| Cycles an iteration | at most 3,000 | 2,900 | 2,900 | 2,900 |
| Die area | 69,500 to 72,000 um2 | 70,626 um2 (324.540 x 217.620 um, fixed) | the same | 70,626 um2 |
| Pin positions | those of release 2.0 | all 326 signal pins as in release 2.0 (floorplan check) | those of 2.1 (frozen check) | - |
| Placed cells | about 48,000, at most 96,000 | 91,173 in the final layout, 1,463 of them spare (78,446 synthesised) | 91,173, none added, removed, moved or resized | 88,539 |
| Spare cells | islands within 30 um of every register, 20 um of the control units' | 77 islands of 19 cells; 25.3 um and 17.8 um at most | 23 used in 3 islands, 1,440 left | none |
| Engine latency | 7 cycles | 7 on each of 8,064 pass-2 reads | 7 | 7 |
| Demapper latency | at most 12 cycles | 11 | 11 | 11 |
| SLVT share | at most 35% | 4.48% of cells, 3.12% of cell area | 4.48% of cells | 3.63% |
| Idle standard-cell power | at most 15% of full load | 13.45% at the worst of three seeds | 13.44% | 12.05% |
| Static IR drop | 2% per rail | 1.42% VDD, 1.29% VSS | 1.42%, 1.29% | 1.36%, 1.21% |
| Power at full load | none | 118.4 mW at TT, SRAMs estimated | 118.4 mW | 117.4 mW |
| Layer-control fan-out after placement | at most 32 sinks | 28 at most, on 2,490 registers | the base's placement | 27 |
| Scan | 16 chains, shift through every chain | chains 0 to 14 of 1,284 to 1,285 flops, chain 15 of 1,203 on `clk_apb`, 0 bits missed | chains 9 and 10 of 1,286 flops (in phase), chain 15 of 1,205, 0 bits missed | the same |
| Clock tree (own targets) | spread 41.7 ps, insertion 350 ps, SRAM lead 45 to 75 ps at FF | spread 22.0 ps at SS, insertion 312.8 ps, SRAM lead 57.2 to 63.4 ps | 22.0 ps, 312.8 ps, 57.2 to 63.4 ps | 16.0, 299.8, 56.2 to 63.5 ps |
| Port register skew | 41.7 ps | 11.2 ps at SS | 11.2 ps | 7.1 ps |
| Signal layers | M1 to M7 | M2 to M7, power on M8 and M9 | the same, 12 masks new | the same |
| DRC beyond a stock block's | none | none | none | none |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | the same |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | 99.8% and 99.4% | the same |
| Sign-off (all checks) | SIGNOFF PASS | PASS with the release bars, 12 own checks passed | 28 of 29 passed, `rtl` failed; PASS with 30 checks after a fix of net names; 12 own checks passed | PASS, 11 own checks |

## Closed and open

Closed: the specification, interface, integration and review documents, the
code table generator with its checks, the reference model and the
self-checking testbench (twelve runs, bit-exact), the RTL at full size with
32 lanes an engine and all ten macros, the floorplan with a fixed outline
and release 2.0's pin table, the power grid and the spare-cell islands, scan
swap and 16 chains, the clock tree with the SRAM clocks ahead of the
registers, routing, the ECO stage on extracted wires, fill, GDS, the
hand-off views, the base digest and the metal-only change stage with its
trial on the release base. Release 2.1's islands, version field and passes
are recorded in `runs/spare-cells.rst` and `runs/island-check.rst`, the
change stage in `runs/metal-change.rst`, the trial in
`runs/trial-full-iter.rst`, the worst path against releases 1.0 and 2.0 in
`runs/worst-path.rst`, and the review cases R23 to R27 in
`doc/design_review.rst`.

Closed for release 2.2 (commit `bc060d4`, recorded run
`runs/signoff-22-record.rst`): `CTRL.FULL_ITER` in the interface and the
specification, the change's patch with the model, the unit benches and six
new top-level cases, the base bench's first-beat check after each core
reset (`runs/mutants-22.rst`), the change script with the reset of
`full_run` and its checks on cells found by name (`runs/full-iter-change.rst`),
the mask and view comparisons, the change's full sign-off and own checks,
and `make signoff` for base and change.

Open for release 2.2: the release run, with the base and the change
signed off on one clean build, and the hand-off views and tables of 2.2 from
it, have not been made. The `rtl` check failed in the recorded run, and the
layout with the renamed nets passed a whole sign-off run of the change, on
which the own checks were not run again (`runs/signoff-22-record.rst`).

Open: nothing is listed in `signoff/pending`. The weaknesses that remain are
written down in the run records: five mutants survive the top-level bench,
which the records argue no port can show, and no mutant of the draw falls in
the change's logic, and two of them only the unit
benches catch (`runs/mutants-32.rst`, `runs/mutants-22.rst`), the top-level
bench times a beat taken before the table after a core reset only where its
ports show that no table transfer was in flight, the SRAM timing and power
rest on typical-only views and the specification's estimates, the placed
cell count is far above the 48,000-cell estimate (specification, section
7.5), the worst setup slack is +14.6 ps, which fell from +32.3 ps by
synthesis and placement rather than the islands themselves
(`runs/worst-path.rst`), the idle ratio rose by 1.4 points with the spares'
clock pins, the change's worst hold is +5.2 ps at FF on a splice of a spare
flop at the far end of its clock leaf, and the change reaches its page-side nets and the version
ties by the names that synthesis gave their cells, which the base digest
fixes for this base, so a new synthesis would stop it there before its first
edit (`runs/trial-full-iter.rst`, `runs/full-iter-change.rst`,
specification, section 12.4).

## Using the repository

The tools are listed in `tools/README.rst`. The project needs the sign-off
command `signoff`, which is installed on the machine and judges what the
project builds, the ASAP7 platform of the open flow in `$FLOW_HOME`, Python 3
and GNU make.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: code table, unit benches of the base and of each change's patched copy, the first-beat probe, sign-off function checks with mutants on the base and on each change's patched copy, placement with its gates, the island check of the placement, floorplan check, equivalence of the placed netlist, early sign-off |
| `make place` | synthesis, floorplan and placement at 32 lanes |
| `make place LANES=16` | the same at 16 lanes with the release 1.0 outline, in `build/qlc_ldpc-lanes16` (not signed off) |
| `make congestion` | a global route of the placement, without saving, drawn on the placed picture |
| `make first_beat` | the bench's core reset runs with a probe that follows each reset to the first accepted bin beat |
| `make gds` | clock tree, routing, the ECO stage on extracted wires, fill and the merged GDS |
| `make picture_units` | the picture of the final layout coloured by unit |
| `make check_islands` | the spare-cell islands of the final layout: mix, ties, clocks, open outputs, chains and distances |
| `make base_digest`, `make check_base` | the digest of the routed base, and the rebuilt base compared with `eco/base.digest` |
| `make metal_change CHANGE=NAME` | a metal-only change (`eco/NAME/`) laid on the rebuilt base, with its GDS and views in `build/qlc_ldpc-NAME` |
| `make masks CHANGE=NAME` | the change's GDS against the base's, layer by layer, failing where a base layer differs |
| `make compare_views CHANGE=NAME` | the change's LEF and SS and FF timing models against the base's, each difference listed |
| `make picture_change CHANGE=NAME` | the metal that the change adds or removes, M2 to M7 over the macros (`runs/qlc_ldpc_full_iter_change.png`) |
| `make signoff-change CHANGE=NAME` | every sign-off check on the change's patched copy and layout, with frozen base layers and no cell added, removed, moved or resized, in `build/signoff/qlc_ldpc-NAME` |
| `make change-own-checks CHANGE=NAME` | the own checks on the change's patched copy and layout; a failure is open where `signoff/pending` has a row `NAME:CHECK` |
| `make change-unit CHANGE=NAME`, `make change-signoff-function CHANGE=NAME` | the unit benches and the sign-off function checks on the change's patched copy |
| `make random_start` | the RTL and the final netlist from random register and SRAM contents |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make handoff_tables HANDOFF_RUN=NAME` | the figures of the integration notes from one build (`doc/handoff_figures.rst`) |
| `make views` | the hand-off views (LEF, SS and FF timing models, netlist, SPEF, GDS, SDC of each mode) in `build/qlc_ldpc/views` |
| `make signoff` | every stage to the GDS, the sign-off command and the project's own checks on the base, then for each change in `CHANGES` the change stage, its sign-off run and its own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars to both |
| `make code` | regenerates the code table and compares it with the committed one |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the integration notes (`integration.rst`) and
the review record (`design_review.rst`). Run records are in `runs/`.
