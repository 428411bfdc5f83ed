# ============================================================================
# common.tcl : clocks, ports and crossings shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb  -period $apb_period  [get_ports clk_apb]

set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_apb}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$scan_held ne ""} {
    # Scan enable is held for this mode, 0 in func and 1 in shift.
    set_case_analysis $scan_held [get_ports scan_en]
    # Scan mode is held with it, so the reset synchroniser bypass follows the mode.
    set_case_analysis $scan_held [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set data_driver  BUFx4_ASAP7_75t_L
set clock_driver BUFx8_ASAP7_75t_L
set port_load    4

# The timing views leave the port drivers to the parent (views.sdc).
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell $clock_driver -pin Y [get_ports {clk_core clk_apb}]
    set_driving_cell -lib_cell $data_driver  -pin Y [all_inputs -no_clocks]
}
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside  [at_mean_arrival clk_apb]

# ----------------------------------------------------------------------------
# Bins, clk_core
# ----------------------------------------------------------------------------

set bin_inputs [get_ports {bin_tvalid bin_tdata[*] bin_tlast}]
set_input_delay  {*}$core_outside -max $bin_budget $bin_inputs
set_input_delay  {*}$core_outside -min 0           $bin_inputs
set_output_delay {*}$core_outside -max $bin_budget [get_ports bin_tready]
set_output_delay {*}$core_outside -min 0           [get_ports bin_tready]

# ----------------------------------------------------------------------------
# Results and interrupt, clk_core
# ----------------------------------------------------------------------------

set result_outputs [get_ports {res_tvalid res_tdata[*] res_tlast res_tuser irq}]
set_input_delay  {*}$core_outside -max $result_budget [get_ports res_tready]
set_input_delay  {*}$core_outside -min 0              [get_ports res_tready]
set_output_delay {*}$core_outside -max $result_budget $result_outputs
set_output_delay {*}$core_outside -min 0              $result_outputs

# ----------------------------------------------------------------------------
# APB, clk_apb
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0           $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0           $apb_outputs

# ----------------------------------------------------------------------------
# Scan, chains 0 to 14 on clk_core and chain 15 on clk_apb
# ----------------------------------------------------------------------------

set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                                  scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0            $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0            $core_scan_outputs
set_input_delay  {*}$apb_outside  -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside  -min 0            [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside  -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside  -min 0            [get_ports {scan_out[15]}]

if {$scan_held eq ""} {
    # Scan mode is static while a test runs and only steers the reset bypass
    # into both domains, so the flow bounds it like a reset, not on one clock.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_mode] -to [all_registers -data_pins]
    # scan_en reaches the clk_apb registers only while shifting, when both
    # clocks run at the APB period, so the flow bounds it there by that
    # period, as the shift mode does, and not by the crossing bound of one
    # core period, which no mode asks for and no repair can meet.
    set_max_delay $apb_period -ignore_clock_latency -from [get_ports scan_en] -to [all_registers -clock clk_apb -data_pins]
    # The hold side of the static scan mode is not timed.
    set_false_path -hold -from [get_ports scan_mode]
} else {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_mode]
    set_input_delay {*}$core_outside -min 0            [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and enters its domain through a
# two-stage synchroniser, so only a bound is kept. One core period lets the
# release reach the first stage and, under scan_mode, the bypassed registers
# within one cycle. Only register inputs are bounded, because a port that the
# reset masks combinationally has its own budget against its clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}] -to [all_registers -data_pins]
# The synchroniser owns the hold side of an asynchronous input.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ----------------------------------------------------------------------------

# The clocks are asynchronous. A request or a level passes a two-stage
# synchroniser, and a data word is held by its sender until the acknowledge
# returns and is captured two core edges after its request. Bounding every
# crossing by one core period keeps the word settled a full cycle before the
# synchronised request can capture it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The same bound on the way back, for the acknowledges and levels.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The same for the way back.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
