# ============================================================================
# views.tcl : hand-off views of the final layout
# ============================================================================

set design $env(DESIGN)
set build  $env(BUILD_DIR)
source flow/$design/setup.tcl
source flow/checks.tcl

set_thread_count $env(THREADS)

set views $build/views
file mkdir $views $build/reports

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

# CORNER is slow or fast for that corner's timing model, all for the
# constraints of the mode in SDC_FILE, and none for the abstract and the
# netlist. A model is written with its own corner's libraries alone, because
# with both loaded the fast model takes the slow clock-to-output and hides
# hold misses at the parent.
set corner $env(CORNER)
switch -- $corner {
    all     { set corners [dict keys $corner_libs] }
    none    { set corners {} }
    default { set corners [list $corner] }
}

if {[llength $corners]} {
    define_corners {*}$corners
    foreach name $corners {
        foreach lib [dict get $corner_libs $name] { read_liberty -corner $name $lib }
    }
}
read_db $build/final.odb

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$corner eq "none"} {
    # Every layer in use is blocked over the whole outline, so the parent
    # reaches the block only at its pins.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $fill_cells $views/$design.v
    exit
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
foreach name $corners { read_spef -corner $name $build/final.spef }

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# The writer ties each driving cell to the first corner's library, which a
# session with the fast libraries alone cannot find. The library is taken
# off, so that the cell is found by name at either corner.
if {$corner eq "all"} {
    set mode [file rootname [file tail $env(SDC_FILE)]]
    set file $views/${design}_$mode.sdc
    write_sdc $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $channel
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The constraints that the model saw are kept beside the reports. A driving
# cell on a port would be counted into every arc of the model.
set tag [dict get {slow ss fast ff} $corner]
set record $build/reports/views_$tag.sdc
write_sdc $record
set channel [open $record]
set drivers [regexp -all -line {^set_driving_cell} [read $channel]]
close $channel
if {$drivers} {
    error "$env(SDC_FILE) sets $drivers driving cells (see $record), which the timing model would count"
}

# The model keeps no exception that ends on register pins, so the reset
# inputs get a plain setup arc against their clock in place of the bound of
# one core period.
write_timing_model -library_name ${design}_$tag $views/${design}_$tag.lib
