# ============================================================================
# clock.tcl : qlc_ldpc clock gates, port registers and SRAM clocks
# ============================================================================

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_sinks {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# ----------------------------------------------------------------------------
# Port registers on the free-running clock
# ----------------------------------------------------------------------------

# Every register that samples or drives a clk_core port must hang on the
# free-running clock, so that it can be balanced to the mean arrival.
proc check_port_registers {} {
    set free [[[ord::get_db_block] findBTerm clk_core] getNet]
    set faults {}
    set registers {}
    foreach port [get_ports {bin_* res_* irq}] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            if {[get_full_name $cell] eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || $clock eq ""} continue
            dict set registers [$inst getName] 1
            if {[$clock getNet] ne $free} {
                lappend faults "[$inst getName] at port $name is clocked by [[$clock getNet] getName]"
            }
        }
    }
    puts "check port registers: [dict size $registers] registers at clk_core ports"
    stop_on_faults "port registers" [lsort -unique $faults]
}

# ----------------------------------------------------------------------------
# Clock gates at the root
# ----------------------------------------------------------------------------

# The gates stand together at the centre of the core clock's registers, where
# the tree has its root, so that each gate cuts off its whole branch. Each
# gate's enable comes from a register (with its output inverter) placed right
# beside the gate, because the gate's clock arrives far earlier than the
# register's and leaves that path a short cycle.
proc place_clock_gates {} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set free  [[$block findBTerm clk_core] getNet]

    set gates {}
    set sinks {}
    foreach iterm [clock_sinks $free] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
            lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {![[$inst getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
    # One gate every second row, in a column around the centre
    lassign [centre_of $sinks] x y
    set row  [expr {round(0.270 * $dbu)}]
    set step [expr {2 * $row}]
    set y    [expr {($y - [llength $gates] * $step / 2) / $row * $row}]

    set by_name {}
    foreach gate $gates { dict set by_name [$gate getName] $gate }
    foreach name [lsort [dict keys $by_name]] {
        set gate [dict get $by_name $name]
        set chain [list $gate]
        set net [[$gate findITerm ENA] getNet]
        while {[set driver [driver_iterm $net]] ne ""} {
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            lappend chain $source
            if {[string match SDF* $master] || [string match DFF* $master]} break
            if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
                error "clock gate [$gate getName]: enable comes from $master [$source getName], not a register"
            }
            set net [[$source findITerm A] getNet]
        }
        if {![regexp {^(SDF|DFF)} [[[lindex $chain end] getMaster] getName]]} {
            error "clock gate [$gate getName]: no register drives its enable"
        }
        set place $x
        foreach inst $chain {
            $inst setLocation $place $y
            $inst setPlacementStatus PLACED
            set place [expr {$place + [[$inst getMaster] getWidth]}]
        }
        puts [format "clock gate %-28s at %.1f %.1f, enable from %s" [$gate getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[lindex $chain end] getName]]
        set y [expr {$y + $step}]
    }
}

# ----------------------------------------------------------------------------
# SRAM clocks ahead of the registers
# ----------------------------------------------------------------------------

proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} continue
        set sum [expr {$sum + [get_property $pin arrival_min]}]
        incr count
    }
    expr {$sum / $count}
}

# The SRAM clock pins are taken off before the tree, so that the tree
# balances the registers alone.
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm clk]
        $iterm disconnect
        lappend detached $iterm
    }
    return $detached
}

# The chain's last buffer stands just outside the macro's pin edge.
proc chain_end {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found px py
    set clearance [expr {round(($::macro_halo_x + 1.0) * $dbu)}]
    list [expr {$px - [$box xMin] < [$box xMax] - $px ? [$box xMin] - $clearance : [$box xMax] + $clearance}] $py
}

# A point a share of the way along a path that runs along the band first
# and then up or down the channel beside the macro, clear of the macros
proc path_point {from to share} {
    lassign $from x0 y0
    lassign $to x1 y1
    set run   [expr {abs($x1 - $x0)}]
    set along [expr {$share * ($run + abs($y1 - $y0))}]
    if {$along <= $run} {
        return [list [expr {$x1 < $x0 ? $x0 - $along : $x0 + $along}] $y0]
    }
    set rise [expr {$along - $run}]
    list $x1 [expr {$y1 < $y0 ? $y0 - $rise : $y0 + $rise}]
}

# Buffers and nets never share a name, since netlist readers refuse that.
proc place_buffer {name master x y input} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# Trunk buffers evenly spaced east along the band from the root, at most a
# pitch (um) apart, so that the last trunk net reaches the easternmost
# chain end. Each trunk net is a tap {net west east y}, with the stretch of
# the band that it serves.
proc build_trunk {root pitch east master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [[[driver_iterm $root] getInst] getLocation] x y
    set count [expr {max(1, int(ceil(double($east - $x) / ($pitch * $dbu))))}]
    set step  [expr {double($east - $x) / $count}]
    set taps  [list [list $root -inf [expr {$x + $step}] $y]]
    for {set index 1} {$index < $count} {incr index} {
        set at [expr {$x + $index * $step}]
        set buffer [place_buffer macro_clock_trunk_$index $master $at $y [lindex $taps end 0]]
        lappend taps [list [[$buffer findITerm Y] getNet] $at [expr {$at + $step}] $y]
    }
    lset taps end 2 inf
    return $taps
}

proc tap_for {taps x} {
    foreach tap $taps {
        if {$x >= [lindex $tap 1] && $x <= [lindex $tap 2]} { return $tap }
    }
}

# A chain starts with a buffer where its path leaves the trunk, so that no
# tap is loaded with a long branch, and spaces the count of buffers after
# that one evenly up to the pin edge. The last buffer stands at the pin
# because the 25 fF SRAM pin would be slow at the end of a long wire.
proc build_chain {tap iterm count master} {
    lassign $tap net west east y
    set end   [chain_end $iterm]
    set start [list [expr {min(max([lindex $end 0], $west), $east)}] $y]
    set name  [[$iterm getInst] getName]_clock
    set chain [list [place_buffer ${name}_0 $master {*}$start $net]]
    for {set step 1} {$step <= $count} {incr step} {
        set input [[[lindex $chain end] findITerm Y] getNet]
        lassign [path_point $start $end [expr {double($step) / $count}]] x y
        lappend chain [place_buffer ${name}_$step $master $x $y $input]
    }
    $iterm connect [[[lindex $chain end] findITerm Y] getNet]
    return $chain
}

proc remove_chain {iterm chain} {
    $iterm disconnect
    foreach buffer $chain {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# The register tree waits behind a short chain of buffers beside its root
# buffer. The east SRAMs could not lead the registers by the advance
# otherwise, as the wire from the port to their pins, about 290 um with its
# buffers, takes nearly as long as the register tree itself.
proc delay_register_tree {count master} {
    set port [[[ord::get_db_block] findBTerm clk_core] getNet]
    set tree_roots [clock_sinks $port]
    if {[llength $tree_roots] != 1} {
        error "clk_core drives [llength $tree_roots] cells, not the register tree's root alone"
    }
    set input [lindex $tree_roots 0]
    lassign [[$input getInst] getLocation] x y
    set width [[[ord::get_db] findMaster $master] getWidth]
    set net $port
    for {set step 1} {$step <= $count} {incr step} {
        set buffer [place_buffer register_clock_delay_$step $master [expr {$x - $step * $width}] $y $net]
        set net [[$buffer findITerm Y] getNet]
    }
    $input disconnect
    $input connect $net
}

# The SRAM clocks get a root buffer of their own on the port's wire, beside
# the register tree's first cell, so that the register tree sees one more
# load there and keeps its balance. A trunk carries the clock from there
# along the band, and each SRAM is driven by a chain of its own that leaves
# the trunk where the trunk passes the macro's pin edge. Root and trunk are
# built of the first of the masters. The chain's master and length are
# picked so that the SRAM's early arrival comes nearest to the registers'
# mean early arrival less the advance. The advance is taken at the fast
# corner, where the macros' input hold binds.
proc drive_macro_clocks {detached advance masters longest pitch} {
    set block [ord::get_db_block]
    set port  [$block findBTerm clk_core]
    set tree_root [[lindex [clock_sinks [$port getNet]] 0] getInst]

    # Root and trunk
    set x [expr {[lindex [$tree_root getLocation] 0] + [[$tree_root getMaster] getWidth]}]
    set root_buffer [place_buffer macro_clock_root [lindex $masters 0] $x [[$port getBBox] yMin] [$port getNet]]
    set east [tcl::mathfunc::max {*}[lmap iterm $detached { lindex [chain_end $iterm] 0 }]]
    set taps [build_trunk [[$root_buffer findITerm Y] getNet] $pitch $east [lindex $masters 0]]

    estimate_parasitics -placement
    set target [expr {[mean_register_arrival clk_core] - $advance}]

    # The chains load the trunk together, so a second round tunes each
    # chain again with the others in place.
    set chains {}
    foreach round {1 2} {
        foreach iterm $detached {
            if {[dict exists $chains $iterm]} { remove_chain $iterm [lindex [dict get $chains $iterm] 1] }
            set pin [get_pins "[[$iterm getInst] getName]/clk"]
            set tap [tap_for $taps [lindex [chain_end $iterm] 0]]
            set best {}
            set best_error inf
            foreach master $masters {
                for {set count 1} {$count <= $longest} {incr count} {
                    set chain [build_chain $tap $iterm $count $master]
                    estimate_parasitics -placement
                    set error [expr {abs([get_property $pin arrival_min] - $target)}]
                    remove_chain $iterm $chain
                    if {$error < $best_error} {
                        set best [list $count $master]
                        set best_error $error
                    }
                }
            }
            dict set chains $iterm [list $tap [build_chain $tap $iterm {*}$best]]
            estimate_parasitics -placement
        }
    }
    puts "macro clock trunk of [llength $taps] nets: [lmap tap $taps { [lindex $tap 0] getName }]"
    dict for {iterm item} $chains {
        lassign $item tap chain
        puts [format "macro clock %-34s %d x %s from %s" [[$iterm getInst] getName] [llength $chain] \
            [[[lindex $chain 0] getMaster] getName] [[lindex $tap 0] getName]]
    }
    global_connect
}

proc report_macro_clocks {} {
    set mean [mean_register_arrival clk_core]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_min]
        puts [format "macro clock %-34s %5.1f ps ahead of the registers' mean early arrival (%.1f ps)" \
            [$inst getName] [expr {$mean - $arrival}] $mean]
    }
}
