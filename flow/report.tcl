# ============================================================================
# report.tcl : area, cell mix and timing of one stage
# ============================================================================

file mkdir $build/reports
set report $build/reports/$stage.txt
set channel [open $report w]

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_um2  0.0
set macro_um2 0.0
set cells     0
set flops     0
set slvt      0
set by_module {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_um2 [expr {$macro_um2 + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set cell_um2 [expr {$cell_um2 + $area}]
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} { incr slvt }
    if {![$master isSequential]} continue
    incr flops
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit eq [$inst getName]} { set unit (top) }
    dict incr by_module $unit
}

puts $channel "stage              $stage"
puts $channel [format "core area          %.1f um2 (%.2f x %.2f um)" $core_um2 \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $channel [format "cell area          %.1f um2" $cell_um2]
puts $channel [format "macro area         %.1f um2" $macro_um2]
puts $channel [format "utilisation        %.1f %%" [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]]
puts $channel "cells              $cells"
puts $channel "flops              $flops"
puts $channel [format "SLVT share         %.1f %%" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts $channel ""
puts $channel "flops by top-level instance"
foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $by_module] {
    puts $channel [format "  %-24s %7d" $module $count]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set tree_built [expr {$stage ni {floorplan place}}]
if {$stage ne "floorplan"} {
    puts $channel ""
    puts $channel "setup, slow corner"
    puts $channel [format "  WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $channel [format "  TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
if {$tree_built} {
    puts $channel "hold, both corners"
    puts $channel [format "  WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $channel [format "  TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
close $channel

if {$stage ne "floorplan"} {
    report_checks -path_delay max -group_path_count 5 -format end -corner slow >> $report
    report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
}
if {$tree_built} {
    report_checks -path_delay min -group_path_count 5 -format end -corner fast >> $report
    report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> $report
    foreach corner {slow fast} {
        tee -file $report -append -quiet [list report_clock_latency -corner $corner -digits 1]
        tee -file $report -append -quiet [list report_clock_skew -corner $corner -digits 1]
    }
}
puts [read [open $report]]
