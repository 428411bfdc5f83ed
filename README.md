# qlc_ldpc

`qlc_ldpc` is a joint soft detector and layered LDPC decoder for one QLC
wordline stripe of 4,608 cells, which holds one codeword of each of its four
pages. A demapper turns 5-bit read bins into page LLRs with the other pages'
extrinsic information, and two min-sum engines decode the rate-8/9
quasi-cyclic code (circulant 32, 16 layers, 144 block columns) until every page
converges or the iteration limit is reached. The block is a flat hard macro on
ASAP7 at 1.2 GHz with ten single-port SRAMs, an AXI4-Stream input and output,
an APB4 register port and one interrupt.

![Placed layout](runs/qlc_ldpc_placed.png)

The placed layout at 16 lanes; the routed and filled block is in `runs/qlc_ldpc_routed.png`.

The block is **not signed off**. The open items are listed in
`signoff/pending` and below. The RTL was frozen at commit `3045e91`; after the
freeze an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The specification's targets against the measured results are listed below.
Each figure names the run (see `runs/`) and the commit of the RTL it came from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS and FF, both modes | 833 ps | +60.0 ps worst slack, sign-off on extracted parasitics | `signoff-second`, RTL `3045e91`, flow `e7ac5c3` |
| Hold at SS and FF, both modes | met | +9.0 ps, sign-off | `signoff-second` |
| Placed cells | about 48,000 | 80,502 at 16 lanes (routed, sign-off count); 74,215 placed in the trial (80,168 at 32 lanes) | `signoff-second`, `trial-lanes` |
| Cycles an iteration | at most 3,000 (5,400 at 16 lanes) | 5,238 at 16 lanes, 2,934 at 32 | bench `test=workload`, `3045e91`, `44915c2` |
| Engine latency | 7 cycles | 7 on every pass-2 read at the SRAM wrapper ports | `own-checks` (`latency`) |
| Demapper latency | at most 12 cycles | 11 at the SRAM wrapper ports | `own-checks` (`latency`) |
| Layer-control fanout after placement | at most 32 sinks | 28 | `own-checks` (`check_floorplan`) |
| SLVT share | at most 35% | 4.2% | `own-checks` (`slvt_share`) |
| Idle standard-cell power | at most 15% of full load | 13.51% at TT | `own-checks` (`idle_power`) |
| Static IR drop | 2% per rail | 1.42% VDD, 1.23% VSS with M5 every 5.4 um (2.23% and 2.19% before) | `grid-m5`, `signoff-second` |
| Starting utilisation, outline | 52%, about 3:2 | 52.01%, 1.501 | `own-checks` (`outline`) |
| DRC beyond a stock block's | none | 156 markers of M4.S.2 at the posterior macros' pin edges | `signoff-second` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff-second` |
| Coverage, lines and branches | 90% | 99.3% and 98.5% | sign-off coverage check, `f95cb01` |
| Sign-off (all checks) | SIGNOFF PASS | FAIL: 25 passed; ir, drc and record failed; goals open | `signoff-second` |

## Closed and open

Closed: the specification and interface documents, the code table generator
with its checks, the reference model and the self-checking testbench (ten runs,
bit-exact, 29 of 30 mutants caught), the whole RTL at full size with all ten
macros, both lane counts synthesised and placed, the floorplan and power grid,
scan swap and 16 chains, clock tree, routing, fill and GDS, and a whole
sign-off run in both modes with 25 checks passing. The RTL is frozen.

Open, each with its figure in `signoff/pending`: the locked 3,000-cycle goal at
the chosen 16 lanes, 156 DRC markers of one M4 spacing rule at the posterior
macros' pin edges, and the SRAM clock lead at the fast corner on four macros.
The static IR drop passes on the denser M5 grid, but the whole sign-off has
not yet been run on that grid. The placed cell count is far above the
48,000-cell estimate at either lane count.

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
| `make gds` | clock tree, routing, fill and the merged GDS |
| `make signoff` | every stage to the GDS, the sign-off command and the project's own checks |
| `make code` | regenerates the code table and compares it with the committed one |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`) and the review record (`design_review.rst`). Run
records are in `runs/`.
