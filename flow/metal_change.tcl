# ============================================================================
# metal_change.tcl : metal-only change on the routed base
# ============================================================================

# The base's final database is read from BUILD_DIR and nothing is written
# there. Every result goes to the change folder.
set stage    metal_change
set previous final
set ::clock_tree_built 1
source flow/open.tcl

set ::change     $env(CHANGE)
set ::change_dir $env(CHANGE_DIR)
set ::base_dir   $build
set change_script $env(CHANGE_SCRIPT)
file mkdir $change_dir/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------

proc instance_snapshot {block} {
    set snapshot {}
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $snapshot
}

# Supply nets reach every cell, fill included, so they are held by their
# pin count alone.
proc net_snapshot {block} {
    set snapshot {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            dict set snapshot [$net getName] [llength [$net getITerms]]
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set snapshot [$net getName] [lsort $pins]
    }
    return $snapshot
}

proc wire_snapshot {block} {
    set snapshot {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} continue
        dict set snapshot [$net getName] [list [$wire getLength] [$wire length]]
    }
    return $snapshot
}

proc worst_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        dict set slacks setup_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set slacks hold_$corner  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    return $slacks
}

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

foreach corner [dict keys $corner_libs] { read_spef -corner $corner $base_dir/final.spef }
set slacks_before [worst_slacks]
set instances_before [instance_snapshot $block]
set nets_before      [net_snapshot $block]
set wires_before     [wire_snapshot $block]
puts "metal_change: base holds [dict size $instances_before] instances and [dict size $nets_before] nets"

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The global router must watch the edits, so its incremental mode starts
# before the change script runs.
global_route -start_incremental
file delete $change_dir/reports/scan_chains.txt
puts "metal_change: sourcing $change_script"
source $change_script

set instances_after [instance_snapshot $block]
set nets_after      [net_snapshot $block]

set faults {}
dict for {name state} $instances_before {
    if {![dict exists $instances_after $name]} {
        lappend faults "$name removed"
    } elseif {[dict get $instances_after $name] ne $state} {
        lappend faults "$name changed from {$state} to {[dict get $instances_after $name]}"
    }
}
dict for {name state} $instances_after {
    if {![dict exists $instances_before $name]} { lappend faults "$name added" }
}
stop_on_faults "instances unchanged" $faults

set touched {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name]} {
        dict set touched $name [list new $pins]
    } elseif {[dict get $nets_before $name] ne $pins} {
        dict set touched $name [list [dict get $nets_before $name] $pins]
    }
}
dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} { dict set touched $name [list $pins removed] }
}
if {![dict size $touched]} {
    error "metal_change: $change_script changed no net"
}
set faults {}
dict for {name pins} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne "" && [$net getSigType] in {POWER GROUND}} {
        lappend faults "supply net $name changed"
    }
}
stop_on_faults "supply nets unchanged" $faults
puts "metal_change: [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------

dict for {name pins} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $change_dir/reports/metal_change_drc.rpt
file delete $drc_report
detailed_route \
    -output_drc           $drc_report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer

check_routing $drc_report $change_dir/reports/metal_change_antennas.rpt

set wires_after [wire_snapshot $block]
set rerouted {}
dict for {name wire} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} { lappend rerouted $name }
}
dict for {name wire} $wires_before {
    if {![dict exists $wires_after $name]} { lappend rerouted $name }
}

# ----------------------------------------------------------------------------
# Extraction and stage checks
# ----------------------------------------------------------------------------

extract_for_timing $change_dir/final.spef
set slacks_after [worst_slacks]
check_macros
check_supplies
check_endpoints

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------

set summary $change_dir/reports/change.txt
set channel [open $summary w]
puts $channel "change             $change"
puts $channel "base               $base_dir/final.odb"
puts $channel "instances          [dict size $instances_after], none added, removed, moved or resized"
puts $channel "nets touched       [dict size $touched]"
puts $channel "nets rerouted      [llength $rerouted]"
puts $channel ""
puts $channel [format "%-28s %10s %10s" "worst slack, ps" base change]
foreach {key label} {
    setup_slow "setup, slow corner"
    setup_fast "setup, fast corner"
    hold_slow  "hold, slow corner"
    hold_fast  "hold, fast corner"
} {
    puts $channel [format "%-28s %10.1f %10.1f" $label [dict get $slacks_before $key] [dict get $slacks_after $key]]
}
puts $channel ""
puts $channel "touched nets, pins before and after"
dict for {name pins} $touched {
    lassign $pins before after
    puts $channel "  $name"
    puts $channel "    before  [join $before { }]"
    puts $channel "    after   [join $after { }]"
}
puts $channel ""
puts $channel "rerouted nets (wire length or size changed)"
foreach name [lsort $rerouted] {
    puts $channel "  $name[expr {[dict exists $touched $name] ? "" : "  (not touched)"}]"
}
close $channel
puts [read [open $summary]]

# A change that splices a scan chain writes its own listing. Otherwise the
# chains are those of the base.
if {![file exists $change_dir/reports/scan_chains.txt]} {
    file copy $base_dir/reports/scan_chains.txt $change_dir/reports/scan_chains.txt
}

set build $change_dir
source flow/report.tcl
write_db      $change_dir/final.odb
write_def     $change_dir/final.def
write_verilog $change_dir/final.v
