# ============================================================================
# qlc_ldpc.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/qlc_ldpc.limits.toml"
design  = "$src/design.json"

# ----------------------------------------------------------------------------
# Built files and sources
# ----------------------------------------------------------------------------

# The build folder can be moved for a trial (-D build=...). A metal change
# takes its design file, RTL, bench and models from its patched copy
# (-D src=build/qlc_ldpc-NAME), whose design file names that copy.
[vars]
build = "build/qlc_ldpc"
src   = "."

[files]
synth = "$build/synth/qlc_ldpc.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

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
model = ["$src/tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["$src/tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["$src/tb/models/fakeram7_64x256.sv"]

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

# Power at full load: the workload's stripes at the iteration limit, after
# its short stripes at a limit of 1 that only serve the iteration figure.
[power]
from_ns = "load_from_ns"
to_ns   = "load_to_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The spare cells (open outputs, tied inputs, flops that the RTL lacks) and
# the version byte's unloaded tie cells need no entry here or under
# equivalence: the structure, equivalence and crossing checks passed on the
# layout with the islands without one.

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[6]", "apb_prdata[7]", "apb_prdata[23]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "read-data bits that no register of the map defines read as 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot*", "apb_pstrb*", "bin_tdata[60]", "bin_tdata[61]", "bin_tdata[62]", "bin_tdata[63]",
          "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the interface ignores the byte offset, protection and strobes, the four bits above the twelve bins of a beat, and write-data bits that no register defines"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "decode_control"
text   = ["default: begin"]
reason = "the phase register is written only with its seven named values"

[[coverage.exclude]]
module = "decode_control"
text   = ["if (stall_count != 4'd0)", "else if (running && conflict)"]
reason = "the scoreboard never stalls on the generated code, which the code generator checks at 16 and 32 lanes"

[[coverage.exclude]]
module = "post_port"
text   = ["default: ;"]
reason = "decode_control sets the owner only to 0, 1 or 2"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "asynchronous resets, each entering its domain through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_req", "u_regs.table_req"]
reason = "four-phase requests from the APB side to the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_ack", "u_regs.cfg_valid", "u_regs.irq_pending", "u_shadow.table_ack", "u_shadow.need_table"]
reason = "acknowledges and levels from the core to the APB side"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_word*", "u_regs.committed*", "u_regs.table_generation*"]
reason = "held by the APB side from its request until the acknowledge returns, and captured in the core under the synchronised request"
