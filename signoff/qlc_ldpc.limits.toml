# qlc_ldpc: the specification's limits for sign-off

kind = "block"
kit = "asap7"
cells = 96000                       # ceiling, twice the first 48,000-cell estimate

[limits]
ir_drop_pct = 2.0                   # static drop per rail

[timing]

# core clock: 1.2 GHz functional, 100 MHz scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# bins: channel fabric adjacent, both directions of the stream
[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# results and interrupt: buffer manager across the die, both directions of the stream
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.420]

# APB4
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"                    # M8 and M9 carry power
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram_256x128 = 2.0
fakeram7_64x256 = 2.0

# throughput at the planned 32 lanes per engine
[[goal]]
figure = "bench_iteration_cycles"   # FIGURE iteration_cycles from the workload run
max = 3000

# outline at the 52% starting utilisation and 3:2, derived from the 32-lane netlist
[[goal]]
figure = "die_area_um2"
min = 69500
max = 72000
