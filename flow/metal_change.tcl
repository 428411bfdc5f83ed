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

# A spare is in use when its output drives a net. The island's tie-low cell
# always does and is left out.
proc spare_snapshot {block} {
    set snapshot {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_r\d+_c\d+)_([a-z]+[0-9]*)_\d+$} [$inst getName] -> island kind]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} { set used 1 }
        }
        dict set snapshot [$inst getName] [list $island $kind [[$inst getMaster] getName] $used]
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
set spares_before    [spare_snapshot $block]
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

# The change script may list the spares that it uses, with their functions,
# in spare_use. The list must then match the spares found in use.
set spares_after [spare_snapshot $block]
set spares_used {}
dict for {name state} $spares_after {
    if {[lindex $state 3] && ![lindex [dict get $spares_before $name] 3]} { lappend spares_used $name }
}
set faults {}
dict for {name state} $spares_before {
    if {[lindex $state 3]} { lappend faults "$name was in use on the base" }
}
if {[info exists spare_use]} {
    foreach name $spares_used {
        if {![dict exists $spare_use $name]} { lappend faults "$name is used but not listed" }
    }
    foreach name [dict keys $spare_use] {
        if {$name ni $spares_used} { lappend faults "$name is listed but not used" }
    }
}
stop_on_faults "spare cells used" $faults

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

# Wire of the rerouted nets, um
set microns [$block getDbUnitsPerMicron]
set wire_lengths {}
set wire_before 0.0
set wire_after  0.0
foreach name $rerouted {
    set before [expr {[dict exists $wires_before $name] ? [lindex [dict get $wires_before $name] 0] / double($microns) : 0.0}]
    set after  [expr {[dict exists $wires_after $name]  ? [lindex [dict get $wires_after $name] 0] / double($microns) : 0.0}]
    dict set wire_lengths $name [list $before $after]
    set wire_before [expr {$wire_before + $before}]
    set wire_after  [expr {$wire_after + $after}]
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

# Spare cells left, by kind over all islands and by island over those used,
# in the order of the specification's table of the mix
set kinds {sdfh nand2 nor2 inv and2 or2 ao22 xor2 buf}
set used_islands [lsort -unique [lmap name $spares_used {lindex [dict get $spares_after $name] 0}]]
set islands {}
set totals  {}
set masters {}
set left    {}
set island_left {}
dict for {name state} $spares_after {
    lassign $state island kind master used
    if {$island ni $islands} { lappend islands $island }
    dict set masters $kind $master
    dict incr totals $kind
    if {!$used} {
        dict incr left $kind
        dict incr island_left "$island $kind"
    }
}
set kinds [concat $kinds [lsort [lmap kind [dict keys $totals] {if {$kind in $kinds} continue; set kind}]]]

set summary $change_dir/reports/change.txt
set channel [open $summary w]
puts $channel "change             $change"
puts $channel "base               $base_dir/final.odb"
puts $channel "instances          [dict size $instances_after], none added, removed, moved or resized"
puts $channel "nets touched       [dict size $touched]"
puts $channel "nets rerouted      [llength $rerouted]"
puts $channel [format "wire rerouted      %.1f um before, %.1f um after, %+.1f um" $wire_before $wire_after [expr {$wire_after - $wire_before}]]
puts $channel "spare cells used   [llength $spares_used] in [llength $used_islands] islands"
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
puts $channel "spare cells used"
puts $channel [format "  %-18s %-8s %-22s %s" island cell master function]
foreach name [lsort $spares_used] {
    lassign [dict get $spares_after $name] island kind master
    set function [expr {[info exists spare_use] ? [dict get $spare_use $name] : "(not listed)"}]
    puts $channel [format "  %-18s %-8s %-22s %s" $island [string range $name [string length $island]+1 end] $master $function]
}

puts $channel ""
puts $channel "spare cells left over the [llength $islands] islands"
puts $channel [format "  %-6s %-22s %6s %6s %6s" kind master left used total]
foreach kind $kinds {
    if {![dict exists $totals $kind]} continue
    set idle [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}]
    puts $channel [format "  %-6s %-22s %6d %6d %6d" $kind [dict get $masters $kind] $idle \
        [expr {[dict get $totals $kind] - $idle}] [dict get $totals $kind]]
}
puts $channel ""
puts $channel "spare cells left in the islands used"
puts $channel [format "  %-18s %s" island [join [lmap kind $kinds {format %5s $kind}] " "]]
foreach island $used_islands {
    set counts [lmap kind $kinds {expr {[dict exists $island_left "$island $kind"] ? [dict get $island_left "$island $kind"] : 0}}]
    puts $channel [format "  %-18s %s" $island [join [lmap count $counts {format %5d $count}] " "]]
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
puts $channel "rerouted nets (wire length or size changed), um before and after"
foreach name [lsort $rerouted] {
    lassign [dict get $wire_lengths $name] before after
    puts $channel [format "  %-40s %8.1f %8.1f%s" $name $before $after [expr {[dict exists $touched $name] ? "" : "  (not touched)"}]]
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
