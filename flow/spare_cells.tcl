# ============================================================================
# spare_cells.tcl : spare-cell islands, placed and fixed at the floorplan
# ============================================================================

# The design's floorplan script gives:
#   spare_mix          {master count ...}, the cells of one island, placed in
#                      this order along one row
#   spare_tie          the tie-low master that ties the island's inputs
#   spare_clock        the clock port whose net the flops' clock pins join
#   spare_pitch        {x y} of the regular grid (um): islands x apart in
#                      rows y apart, each row offset by half of x against
#                      the next, which covers a Manhattan reach best
#   spare_dense_pitch  {x y} of the grid over the dense zones (um)
#   spare_dense_zones  {x0 y0 x1 y1} rectangles of the dense grid (um, die)
#   spare_snap         how far a grid point may move to find room (um)
#   spare_reach        largest distance from the standard-cell area to an
#                      island, and spare_dense_reach inside the dense zones (um)
#
# Islands go on the grid points that fall in the standard-cell area. Where
# the grid leaves a part of that area farther from every island than the
# reach (beside macros and at the narrow columns), islands are added at the
# farthest points until none is left. Distances are Manhattan, from a point
# to the outline of the island's cells, and the area is sampled at about one
# micron, so the reach keeps a margin for the sampling.

proc spare_um {dbu value} { expr {double($value) / $dbu} }

# Row pieces: {y height x0 x1 orient}, in dbu, sorted by y and x
proc spare_rows {block} {
    set pieces {}
    foreach row [$block getRows] {
        set site [$row getSite]
        lassign [$row getOrigin] x y
        set width [expr {[$row getSiteCount] * [$row getSpacing]}]
        lappend pieces [list $y [$site getHeight] $x [expr {$x + $width}] [$row getOrient]]
    }
    lsort -integer -index 0 [lsort -integer -index 2 $pieces]
}

# Occupied stretches of each row: placed cells, taps and end caps
proc spare_occupied {block} {
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $taken
}

proc spare_free {taken y x0 x1} {
    if {![dict exists $taken $y]} { return 1 }
    foreach span [dict get $taken $y] {
        lassign $span a b
        if {$x0 < $b && $a < $x1} { return 0 }
    }
    return 1
}

# The legal spot of a whole island nearest a point: the row piece whose
# middle is nearest in y, and in it the nearest free stretch on the site grid.
proc spare_spot {rows taken px py width site_width search} {
    set best {}
    set best_cost inf
    foreach piece $rows {
        lassign $piece y height x0 x1 orient
        set dy [expr {abs($y + $height / 2 - $py)}]
        if {$dy > $search || $dy >= $best_cost} continue
        if {$x1 - $x0 < $width} continue
        set start [expr {$x0 + round(double($px - $width / 2 - $x0) / $site_width) * $site_width}]
        set start [expr {min(max($start, $x0), $x1 - $width)}]
        set steps [expr {$search / $site_width}]
        for {set k 0} {$k <= $steps} {incr k} {
            foreach x [list [expr {$start + $k * $site_width}] [expr {$start - $k * $site_width}]] {
                if {$x < $x0 || $x + $width > $x1} continue
                set cost [expr {$dy + abs($x + $width / 2 - $px)}]
                if {$cost >= $best_cost} continue
                if {[spare_free $taken $y $x [expr {$x + $width}]]} {
                    set best [list $x $y $orient $height]
                    set best_cost $cost
                }
            }
            if {$k * $site_width > $best_cost} break
        }
    }
    return $best
}

proc spare_in_zone {zones x y} {
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Builds one island at a spot: the cells in a row, every input but the
# flops' clocks on the island's tie-low cell, the flops' clocks on the clock
# net, outputs open. All but the flops are kept from resizing and removal.
proc spare_island {block spot mix tie clock_net site_width} {
    set db [ord::get_db]
    lassign $spot x y orient height
    set column [expr {$x / $site_width}]
    set row    [expr {$y / $height}]
    set prefix [format "spare_r%03d_c%04d" $row $column]

    set cells {}
    set tie_master [$db findMaster $tie]
    set tie_inst [odb::dbInst_create $block $tie_master ${prefix}_tie]
    lappend cells $tie_inst
    set net [odb::dbNet_create $block ${prefix}_lo]
    [$tie_inst findITerm L] connect $net
    foreach {master count} $mix {
        set m [$db findMaster $master]
        if {$m eq "NULL" || $m eq ""} { error "spare cells: no master $master" }
        regexp {^([A-Z]+[0-9]*)} $master -> kind
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $m ${prefix}_[string tolower $kind]_$i]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $net
                }
            }
            lappend cells $inst
        }
    }
    set place $x
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $place $y
        $inst setPlacementStatus FIRM
        set place [expr {$place + [[$inst getMaster] getWidth]}]
        if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $net setDoNotTouch 1
    return [list $prefix $x $y $place [expr {$y + $height}]]
}

proc build_spare_islands {} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set db    [ord::get_db]
    set core  [$block getCoreArea]
    set rows  [spare_rows $block]
    set taken [spare_occupied $block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set clock_net  [[$block findBTerm $::spare_clock] getNet]

    set width [[$db findMaster $::spare_tie] getWidth]
    set count 1
    foreach {master n} $::spare_mix {
        incr width [expr {$n * [[$db findMaster $master] getWidth]}]
        incr count $n
    }
    set zones [lmap zone $::spare_dense_zones { lmap v $zone { expr {round($v * $dbu)} } }]

    # Grid points in the standard-cell area: the regular grid outside the
    # dense zones, the dense grid inside them
    set points {}
    foreach {pitch inside} [list $::spare_pitch 0 $::spare_dense_pitch 1] {
        lassign [lmap v $pitch { expr {round($v * $dbu)} }] px py
        set line 0
        for {set y [expr {[$core yMin] + $py / 2}]} {$y < [$core yMax]} {incr y $py} {
            set offset [expr {[incr line] % 2 ? $px / 4 : 3 * $px / 4}]
            for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {incr x $px} {
                if {[spare_in_zone $zones $x $y] != $inside} continue
                lappend points [list $x $y grid]
            }
        }
    }

    set islands {}
    set search [expr {round($::spare_snap * $dbu)}]
    foreach point $points {
        lassign $point x y
        set spot [spare_spot $rows $taken $x $y $width $site_width $search]
        if {$spot eq ""} continue
        set island [spare_island $block $spot $::spare_mix $::spare_tie $clock_net $site_width]
        lappend islands [concat $island grid]
        lassign $island name x0 y0 x1 y1
        dict lappend taken $y0 [list $x0 $x1]
    }

    # Samples of the standard-cell area, about one micron apart, each with
    # its bound
    set reach [expr {round(($::spare_reach - 1.5) * $dbu)}]
    set dense [expr {round(($::spare_dense_reach - 1.5) * $dbu)}]
    set step  [expr {round(1.0 * $dbu)}]
    set samples {}
    set last_y -1
    foreach piece $rows {
        lassign $piece y height x0 x1
        set sy [expr {$y + $height / 2}]
        if {$y - $last_y < $step && $last_y >= 0 && $y != $last_y} continue
        set last_y $y
        for {set sx [expr {$x0 + $step / 2}]} {$sx < $x1} {incr sx $step} {
            lappend samples [list $sx $sy [expr {[spare_in_zone $zones $sx $sy] ? $dense : $reach}]]
        }
    }
    set distance [lrepeat [llength $samples] inf]
    proc spare_update {samples distanceVar island} {
        upvar $distanceVar distance
        lassign $island name x0 y0 x1 y1
        set i 0
        foreach sample $samples {
            lassign $sample sx sy
            set dx [expr {$sx < $x0 ? $x0 - $sx : ($sx > $x1 ? $sx - $x1 : 0)}]
            set dy [expr {$sy < $y0 ? $y0 - $sy : ($sy > $y1 ? $sy - $y1 : 0)}]
            set d [expr {$dx + $dy}]
            if {$d < [lindex $distance $i]} { lset distance $i $d }
            incr i
        }
    }
    foreach island $islands { spare_update $samples distance $island }

    # Islands at the farthest points until every sample is within its bound
    set added 0
    while {1} {
        set worst -1
        set worst_excess 0
        set i 0
        foreach sample $samples {
            set excess [expr {[lindex $distance $i] - [lindex $sample 2]}]
            if {$excess > $worst_excess} {
                set worst_excess $excess
                set worst $i
            }
            incr i
        }
        if {$worst < 0} break
        if {[incr added] > 100} { error "spare cells: the fill-in does not converge" }
        lassign [lindex $samples $worst] x y
        set spot [spare_spot $rows $taken $x $y $width $site_width [expr {round(15.0 * $dbu)}]]
        if {$spot eq ""} {
            error [format "spare cells: no room for an island near %.1f %.1f um" [spare_um $dbu $x] [spare_um $dbu $y]]
        }
        set island [spare_island $block $spot $::spare_mix $::spare_tie $clock_net $site_width]
        lappend islands [concat $island fill]
        lassign $island name x0 y0 x1 y1
        dict lappend taken $y0 [list $x0 $x1]
        spare_update $samples distance $island
    }

    # Listing
    file mkdir $::build/reports
    set listing [open $::build/reports/spare_islands.txt w]
    puts $listing "# island x0 y0 x1 y1 (um) kind zone"
    set in_zones 0
    foreach island $islands {
        lassign $island name x0 y0 x1 y1 kind
        set zone [expr {[spare_in_zone $zones [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] ? "dense" : "regular"}]
        if {$zone eq "dense"} { incr in_zones }
        puts $listing [format "%s %.3f %.3f %.3f %.3f %s %s" $name [spare_um $dbu $x0] [spare_um $dbu $y0] \
            [spare_um $dbu $x1] [spare_um $dbu $y1] $kind $zone]
    }
    close $listing
    set worst_regular 0
    set worst_dense 0
    set i 0
    foreach sample $samples {
        set d [lindex $distance $i]
        if {[lindex $sample 2] == $dense} {
            set worst_dense [expr {max($worst_dense, $d)}]
        } else {
            set worst_regular [expr {max($worst_regular, $d)}]
        }
        incr i
    }
    puts [format "spare cells: %d islands of %d cells (%d cells), %d on the grid, %d added, %d in the dense zones" \
        [llength $islands] $count [expr {[llength $islands] * $count}] [expr {[llength $islands] - $added}] $added $in_zones]
    puts [format "spare cells: farthest sample %.1f um from an island, %.1f um in the dense zones" \
        [spare_um $dbu $worst_regular] [spare_um $dbu $worst_dense]]
    global_connect
}

# The version byte's tie cells stand in pairs, each beside the cell that
# now drives its bit, which global placement put by the read multiplexer.
proc pair_version_ties {pattern} {
    set block [ord::get_db_block]
    set pairs {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name]} continue
        if {![regexp {^(.*)\.u_(high|low)$} $name -> bit side]} continue
        dict set pairs $bit $side $inst
    }
    if {[dict size $pairs] == 0} { error "version ties: nothing matches $pattern" }
    dict for {bit pair} $pairs {
        if {[dict size $pair] != 2} { error "version ties: $bit lacks a cell of its pair" }
        set high [dict get $pair high]
        set low  [dict get $pair low]
        set loaded {}
        foreach inst [list $high $low] {
            set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
            if {$net ne "NULL" && $net ne "" && [llength [$net getITerms]] > 1} { lappend loaded $inst }
        }
        if {[llength $loaded] != 1} { error "version ties: $bit has [llength $loaded] cells with loads, not one" }
        set driver [lindex $loaded 0]
        set other  [expr {$driver eq $high ? $low : $high}]
        lassign [$driver getLocation] x y
        $other setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
        $other setPlacementStatus PLACED
        foreach inst [list $high $low] { $inst setDoNotTouch 1 }
    }
    puts "version ties: [dict size $pairs] pairs placed side by side"
}
