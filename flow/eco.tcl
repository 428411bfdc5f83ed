# ============================================================================
# eco.tcl : last repair of the routed block on extracted wires
# ============================================================================

set stage    eco
set previous route
set ::clock_tree_built 1
source flow/open.tcl
source flow/$design/eco.tcl

# ----------------------------------------------------------------------------
# Violations and cells
# ----------------------------------------------------------------------------

# Endpoints with negative slack at one corner, each counted once however
# many path groups end there
proc failing_endpoints {path_delay corner} {
    tee -variable report -quiet [list report_checks -path_delay $path_delay -corner $corner \
        -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 6]
    set endpoints {}
    foreach line [split $report \n] {
        set fields [regexp -all -inline {\S+} [regsub {\((VIOLATED|MET)\)} $line ""]]
        if {[llength $fields] < 4} continue
        set slack [lindex $fields end]
        if {[string is double -strict $slack] && $slack < 0} { dict set endpoints [lindex $fields 0] 1 }
    }
    dict size $endpoints
}

proc violations {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    dict create \
        setup_worst     [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        setup_tns       [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        setup_ends      [failing_endpoints max slow] \
        hold_worst_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
        hold_ends_slow  [failing_endpoints min slow] \
        hold_worst_fast [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        hold_ends_fast  [failing_endpoints min fast] \
        slew            [sta::max_slew_violation_count] \
        capacitance     [sta::max_capacitance_violation_count] \
        fanout          [sta::max_fanout_violation_count]
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# ----------------------------------------------------------------------------
# Before the repair
# ----------------------------------------------------------------------------

extract_for_timing $build/eco.spef
set before [violations]
set masters_before [cell_masters]
set failing [expr {[dict get $before setup_ends] + [dict get $before hold_ends_slow] +
    [dict get $before hold_ends_fast] + [dict get $before slew] +
    [dict get $before capacitance] + [dict get $before fanout]}]

# ----------------------------------------------------------------------------
# Repair and route of the changed nets
# ----------------------------------------------------------------------------

# Without a violation the routed block passes through untouched, and its
# wires are those that the route stage checked.
set drc_report $build/reports/route_drc.rpt
if {$failing} {
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental

    lassign [split $signal_layers -] bottom_layer top_layer
    set drc_report $build/reports/eco_drc.rpt
    file delete $drc_report
    detailed_route \
        -output_drc           $drc_report \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer
} else {
    puts "eco: no violation on extracted wires, the routed block is written unchanged"
}

# A route that leaves violations stops the stage before the wires are
# extracted, as the extraction refuses shorts.
check_routing $drc_report $build/reports/eco_antennas.rpt
extract_for_timing $build/eco.spef

# ----------------------------------------------------------------------------
# Violations before and after, changed cells
# ----------------------------------------------------------------------------

set after [violations]
set masters_after [cell_masters]

set added   {}
set resized {}
set removed {}
set list_file $build/reports/eco_cells.txt
set channel [open $list_file w]
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        dict incr added $master
        puts $channel "added    $name $master"
    } elseif {[dict get $masters_before $name] ne $master} {
        dict incr resized $master
        puts $channel "resized  $name [dict get $masters_before $name] $master"
    }
}
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} {
        dict incr removed $master
        puts $channel "removed  $name $master"
    }
}
close $channel

set summary $build/reports/eco_repair.txt
set channel [open $summary w]
puts $channel [format "%-30s %12s %12s" "on extracted wires" before after]
foreach {key label unit} {
    setup_worst     "setup worst slack, slow"  ps
    setup_tns       "setup TNS, slow"          ps
    setup_ends      "setup failing ends, slow" ""
    hold_worst_slow "hold worst slack, slow"   ps
    hold_ends_slow  "hold failing ends, slow"  ""
    hold_worst_fast "hold worst slack, fast"   ps
    hold_ends_fast  "hold failing ends, fast"  ""
    slew            "max slew pins"            ""
    capacitance     "max capacitance pins"     ""
    fanout          "max fanout pins"          ""
} {
    set pattern [expr {$unit eq "ps" ? "%-30s %12.1f %12.1f" : "%-30s %12d %12d"}]
    puts $channel [format $pattern $label [dict get $before $key] [dict get $after $key]]
}
puts $channel ""
foreach {kind counts} [list added $added resized $resized removed $removed] {
    set total [tcl::mathop::+ 0 {*}[dict values $counts]]
    puts $channel [format "cells %-24s %7d" $kind $total]
    foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        puts $channel [format "  %-28s %7d" $master $count]
    }
}
puts $channel "list of changed cells in $list_file"
close $channel
puts [read [open $summary]]

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_endpoints

source flow/report.tcl
write_db  $build/eco.odb
write_def $build/eco.def
