# qlc_ldpc

`qlc_ldpc` is a joint soft detector and layered LDPC decoder for one QLC
wordline stripe of 4,608 cells, which holds one codeword of each of its four
pages. A demapper turns 5-bit read bins into page LLRs with the other pages'
extrinsic information, and two min-sum engines of 32 lanes decode the rate-8/9
quasi-cyclic code (circulant 32, 16 layers, 144 block columns) until every page
converges or the iteration limit is reached. The block is a flat hard macro on
ASAP7 at 1.2 GHz with ten single-port SRAMs, an AXI4-Stream input and output,
an APB4 register port and one interrupt.

![Final layout coloured by unit](runs/qlc_ldpc_units_24.png)

The final layout of release 2.4 (commit `86bee2c`), at 32 lanes an engine,
with its cells coloured by unit over the ten SRAM macros and the pin groups
(`make picture_units`). The bins enter on the west edge, the demapper fills
the band between the macro rows, each engine with its rotator and lanes sits
in the channel between its posterior and edge macros, and the results leave
the east edge. The short mint-green bars are the islands of spare cells.

**Release 2.4 is commit `86bee2c`** (`runs/signoff-24-release.rst`:
SIGNOFF PASS with the release bars, all thirteen own checks passed). It
changes the APB reset so that every transfer the port completes after
`rst_apb_n` falls takes effect: `apb_pready` falls one cycle before the APB
registers are reset, an APB reset alone no longer starts the core's hold of
the APB side's requests, and a `DONE` clear that waits for a handshake is
kept through the reset (interface, section 6.2; specification, section 8.2).
Releases 2.1 to 2.3 can lose a `DONE` clear or a `CTRL` write that
completes in the first three `clk_apb` cycles after the fall. The bench
cases `apb_reset_clear` and `apb_reset_clear_probe` fail on release 2.3's
RTL and pass on this one (`runs/apb-reset-clear.rst`). `ID` reads
`0x514C4404`. It is a new synthesis and layout on the outline and pins of
release 2.1 (integration notes, section 12). The worst setup slack is
+58.8 ps and the idle power 12.94% of full load, down from 14.26%
(`runs/signoff-24-record.rst`).

**Release 2.3 is commit `6dfc3fc`** (`runs/signoff-23-release.rst`:
SIGNOFF PASS with the release bars, all thirteen own checks passed). It is a
new synthesis and layout of the RTL with `CTRL.FULL_ITER` (bit 9 of `CTRL`),
which release 2.2 has as a metal change, and with a repair of a power-up
fault of releases 2.1 and 2.2: the core now holds off the APB side's
requests until the APB reset has reached its registers, so a power-up value
of a request can no longer load a table that was never committed
(interface, section 6.2; specification, section 8.2; `runs/power-up.rst`).
`ID` reads `0x514C4403`. The outline, pins, LEF, ports, clocks, modes and
latencies are those of release 2.1, every mask is new, and the scan chains
differ (integration notes, section 11). The worst setup slack is +57.3 ps,
up from +14.6 ps, since the flow no longer holds `scan_en` into the APB
registers to one core period (`runs/signoff-23-record.rst`).

**Release 2.2 is commit `7c300fb`** (`runs/signoff-22-release.rst`: the base
and the change each SIGNOFF PASS with the release bars, all twelve own
checks passed on each). It is release 2.1 with one change in the metal and
via layers alone, `CTRL.FULL_ITER`, which makes every page of a stripe run
to the iteration limit, and the version byte of `ID` set to 2
(`0x514C4402`). The change is laid on spare cells of the rebuilt 2.1 base by
`eco/full_iter/` (specification, section 12.4), so 2.1 and 2.2 share every
base layer and 12 masks are new (integration notes, section 10). From
release 2.3 the RTL holds the change, so `eco/full_iter/` and
`signoff/qlc_ldpc-full_iter.toml` stay in the tree, but neither make nor CI
runs them: `make signoff` at commit `7c300fb` builds and signs off release
2.2 with them and with release 2.1's base digest, while `eco/base.digest` is
now release 2.4's. Releases 2.1 and 2.2 need the power-up workaround of
integration notes section 10.6.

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

The specification's targets against the measured results of release 2.4's
release run (`signoff-24-release`, commit `86bee2c`, whose figures are those
of its recorded run `signoff-24-record`), release 2.3's release run
(`signoff-23-release`, commit `6dfc3fc`), release 2.2's release run
(`signoff-22-release`, commit `7c300fb`) and release 2.1's release run
(`signoff-21-release`, commit `3f22731`) are listed below. The worst paths
and the own checks' details are in the records in `runs/`.

| Target | Specification | 2.4, release | 2.3, release | 2.2, release | 2.1, release |
|---|---|---|---|---|---|
| Core clock, setup at SS and FF, both modes | 833 ps | +58.8 ps worst slack on extracted parasitics | +57.3 ps worst slack on extracted parasitics | +14.5 ps | +14.6 ps |
| Hold at SS and FF, both modes | met | +9.0 ps (FF), +21.5 ps (SS) | +9.4 ps (FF), +22.8 ps (SS) | +5.2 ps, +24.0 ps | +9.3 ps, +26.8 ps |
| Shift mode setup at SS | met | +1,075 ps | +1,092 ps | +902 ps | +901 ps |
| Cycles an iteration | at most 3,000 | 2,900 | 2,900 | 2,900 | 2,900 |
| Die area | 69,500 to 72,000 um2 | 70,626 um2 (324.540 x 217.620 um, fixed) | 70,626 um2 (324.540 x 217.620 um, fixed) | the same | the same |
| Pin positions | those of release 2.0 | all 326 signal pins as in release 2.0 (floorplan check) | all 326 signal pins as in release 2.0 (floorplan check) | those of 2.1 (frozen check) | as in release 2.0 |
| Placed cells | about 48,000, at most 96,000 | 91,435, 1,463 of them spare (78,382 synthesised) | 91,043, 1,463 of them spare (78,238 synthesised) | 91,173, none added, removed, moved or resized | 91,173 (78,446 synthesised) |
| Spare cells | islands within 30 um of every register, 20 um of the control units' | 77 islands of 19 cells; 25.7 um and 17.5 um at most | 77 islands of 19 cells; 25.9 um and 17.6 um at most | 23 used in 3 islands, 1,440 left | 77 islands; 25.3 um, 17.8 um |
| Engine latency | 7 cycles | 7 on each of 8,064 pass-2 reads | 7 on each of 8,064 pass-2 reads | 7 | 7 |
| Demapper latency | at most 12 cycles | 11 | 11 | 11 | 11 |
| SLVT share | at most 35% | 6.47% of cells | 4.65% of cells | 4.48% | 4.48% |
| Idle standard-cell power | at most 15% of full load | 12.94% at the worst of three seeds | 14.26% at the worst of three seeds | 13.44% | 13.45% |
| Static IR drop | 2% per rail | 1.37% VDD, 1.21% VSS | 1.42% VDD, 1.23% VSS | 1.42%, 1.29% | 1.42%, 1.29% |
| Power at full load | none | 118.0 mW at TT, SRAMs estimated | 118.3 mW at TT, SRAMs estimated | 118.4 mW | 118.4 mW |
| Layer-control fan-out after placement | at most 32 sinks | 27 at most, on 2,490 registers | 27 at most, on 2,490 registers | the base's placement | 28 |
| Scan | 16 chains, shift through every chain | chains 0 to 14 of 1,285 to 1,286 flops, chain 15 of 1,205 on `clk_apb`, 0 bits missed | chains 0 to 14 of 1,285 to 1,286 flops, chain 15 of 1,205 on `clk_apb`, 0 bits missed | chains 9 and 10 of 1,286 flops (in phase), chain 15 of 1,205, 0 bits missed | chains of 1,284 to 1,285 flops and 1,203 |
| Clock tree (own targets) | spread 41.7 ps, insertion 350 ps, SRAM lead 45 to 75 ps at FF | spread 21.1 ps at SS, insertion 282.0 ps, SRAM lead 54.6 to 62.7 ps | spread 22.0 ps at SS, insertion 329.1 ps, SRAM lead 55.3 to 59.6 ps | 22.0 ps, 312.8 ps, 57.2 to 63.4 ps | the same as 2.2 |
| Port register skew | 41.7 ps | 9.8 ps at SS | 9.0 ps at SS | 11.2 ps | 11.2 ps |
| Signal layers | M1 to M7 | M2 to M7, power on M8 and M9, every mask new | M2 to M7, power on M8 and M9, every mask new | the same, 12 masks new against 2.1 | the same |
| DRC beyond a stock block's | none | none | none | none | none |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | the same |
| Coverage, lines and branches | 90% | 99.8% and 99.1% | 99.8% and 99.4% | 99.8% and 99.4% | the same |
| Power-up with no commit | `bin_tready` low until a commit | held low from all-ones and random starts (`power_up`) | held low from all-ones and random starts (`power_up`) | fault, with a workaround at the parent | fault |
| Sign-off (all checks) | SIGNOFF PASS | PASS with the release bars, 13 own checks passed | PASS with the release bars, 13 own checks passed | PASS with the release bars for base and change, 12 own checks each | PASS with the release bars, 12 own checks |

## Closed and open

Closed: the specification, interface, integration and review documents, the
code table generator with its checks and the base matrix in the
specification, the reference model and the self-checking testbench (twelve
runs, bit-exact), the RTL at full size with 32 lanes an engine and all ten
macros, the floorplan with a fixed outline and release 2.0's pin table, the
power grid and the spare-cell islands, scan swap and 16 chains, the clock
tree with the SRAM clocks ahead of the registers, routing, the ECO stage on
extracted wires, fill, GDS, the hand-off views, the base digest and the
metal-only change stage. Release 2.2, the change `CTRL.FULL_ITER` on
release 2.1's base, is released (`runs/signoff-22-release.rst`,
`runs/full-iter-change.rst`). For release 2.3: `CTRL.FULL_ITER` in the RTL,
the repair of the power-up fault with the bench's power-up cases and the
`power_up` check (`runs/power-up.rst`, review cases R28 to R34 in
`doc/design_review.rst`), the flow's bound on `scan_en` into the APB
registers and longer SRAM clock chains, the recorded run
(`runs/signoff-23-record.rst`), and the release run
(`runs/signoff-23-release.rst`) with the hand-off tables of the integration
notes. For release 2.4: the APB port's ready and strobe one cycle ahead of
its reset, the hold started only at power-up and the kept `DONE` clear, with
the bench cases `apb_reset_clear` and `apb_reset_clear_probe`
(`runs/apb-reset-clear.rst`, review case R28), the recorded run
(`runs/signoff-24-record.rst`), and the release run
(`runs/signoff-24-release.rst`) with the hand-off tables of the integration
notes and the base digest in `eco/base.digest`.

Open: nothing is listed in `signoff/pending`. The weaknesses that remain are
written down in the run records: five mutants survive the top-level bench,
which the records argue no port can show, and two of them only the unit
benches catch (`runs/mutants-32.rst`, `runs/mutants-22.rst`), the top-level
bench times a beat taken before the table after a core reset only where its
ports show that no table transfer was in flight, the power-up cases run at
one clock phase and one reset timing each, and no bench case times the
63-cycle hold or a `DONE` clear lost to it (`runs/power-up.rst`), the SRAM
timing and power rest on typical-only views and the specification's
estimates, and the placed cell count is far above the 48,000-cell estimate
(specification, section 7.5). The APB reset probe runs on the RTL only, with
every fall of `rst_apb_n` at least 0.5 ns from a `clk_apb` edge, it leaves a
packet end between a clear's completion and its arrival in the core
unjudged, since the interface fixes no order there, and the bound on a lost
`CTRL` value comes from reasoning alone (`runs/apb-reset-clear.rst`). The
idle ratio is 12.94% against the limit of 15% (release 2.3: 14.26%), and
the DRC markers in the rules that stock blocks break were not examined one
by one (`runs/signoff-24-record.rst`).

## Using the repository

The tools are listed in `tools/README.rst`. The project needs the sign-off
command `signoff`, which is installed on the machine and judges what the
project builds, the ASAP7 platform of the open flow in `$FLOW_HOME`, Python 3
and GNU make.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: code table, unit benches, the first-beat probe, the power-up cases on the RTL, the APB reset probe at both lane counts, sign-off function checks with mutants, placement with its gates, the island check of the placement, floorplan check, equivalence of the placed netlist, early sign-off |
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
| `make reset_probe` | the bench case `apb_reset_clear_probe` on the RTL at 32 and 16 lanes (`runs/apb-reset-clear.rst`) |
| `make power_up` | the bench's two power-up cases alone, on the RTL and the final netlist, from all-ones and eight random starts |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make handoff_tables HANDOFF_RUN=NAME` | the figures of the integration notes from one build (`doc/handoff_figures.rst`) |
| `make views` | the hand-off views (LEF, SS and FF timing models, netlist, SPEF, GDS, SDC of each mode) in `build/qlc_ldpc/views` |
| `make signoff` | every stage to the GDS, the sign-off command and the project's own checks on the base, then for each change in `CHANGES` the change stage, its sign-off run and its own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars to both |
| `make code` | regenerates the code table and its table in the specification, and compares them with the committed ones |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the integration notes (`integration.rst`) and
the review record (`design_review.rst`). Run records are in `runs/`.
