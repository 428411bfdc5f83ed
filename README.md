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

The block is **not signed off**. The open items are listed in
`signoff/pending` and below. The RTL was frozen at commit `3045e91`; after the
freeze an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The specification's targets against the measured results are listed below.
Each figure names the run (see `runs/`) and the commit of the RTL it came from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 833 ps | +37.6 ps WNS, flow timing on extracted wires after routing | flow first pass, `3045e91` |
| Hold at SS and FF | met | +8.6 ps, flow timing | flow first pass, `3045e91` |
| Placed cells | about 48,000 | 74,215 (16 lanes), 80,168 (32 lanes) | `trial-lanes`, `3206512` |
| Cycles an iteration | at most 3,000 (5,400 at 16 lanes) | 5,238 at 16 lanes, 2,934 at 32 | bench `test=workload`, `3045e91`, `44915c2` |
| Engine latency | 7 cycles | 7 at 16 and 32 lanes | `tests/engine_tb.sv`, `3206512` |
| Demapper latency | at most 12 cycles | 11 | `tests/demapper_tb.sv`, `904e670` |
| Layer-control fanout after placement | at most 32 sinks | 28 | `trial-lanes`, `3206512` |
| SLVT share | at most 35% | 2.8% placed, 4.2% routed | flow first pass, `3045e91` |
| Starting utilisation, outline | 52%, about 3:2 | 52%, 314.9 x 209.8 um | flow first pass, `3045e91` |
| Idle power | at most 15% of full load | not measured yet | |
| Static IR drop | 2% per rail | not measured yet | |
| Sign-off (all checks) | SIGNOFF PASS | not run yet | |

## Closed and open

Closed: the specification and interface documents, the code table generator
with its checks, the reference model and the self-checking testbench (ten runs,
bit-exact), the whole RTL at full size with all ten macros, both lane counts
synthesised and placed, the floorplan and power grid, scan swap and 16 chains,
placement within the setup target, the 32-sink rule, and a first pass through
clock tree, routing and GDS.

Open: the mutant bar (25 of 30 caught, bar 26), the locked 3,000-cycle goal at
the chosen 16 lanes, the cell count against the 48,000 estimate, the full
sign-off run, idle power, IR drop, and the project's own scan and four-state
simulations. The rows of `signoff/pending` give each open item with its
figure.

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
| `make code` | regenerates the code table and compares it with the committed one |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`) and the review record (`design_review.rst`). Run
records are in `runs/`.
