# ============================================================================
# qlc_ldpc.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/qlc_ldpc.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/qlc_ldpc/synth/qlc_ldpc.v"
def   = "build/qlc_ldpc/final.def"
gds   = "build/qlc_ldpc/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Port environment and shift-mode budgets (reasons in the specification)
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "clk_*"
driver  = "BUFx8_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "bin_*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after placement"

# ----------------------------------------------------------------------------
# Goals of the chosen lane count
# ----------------------------------------------------------------------------

# At 16 lanes an iteration may take up to 5,400 cycles.
[[goal]]
figure = "bench_iteration_cycles"
max    = 5400
