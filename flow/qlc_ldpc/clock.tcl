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

# A chain of buffers from the SRAM clock root, evenly spaced on the way to
# the pin, with its last buffer just outside the macro's pin edge.
proc chain_end {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found px py
    set clearance [expr {round(($::macro_halo_x + 1.0) * $dbu)}]
    list [expr {$px - [$box xMin] < [$box xMax] - $px ? [$box xMin] - $clearance : [$box xMax] + $clearance}] $py
}

proc build_chain {root iterm count master} {
    set block [ord::get_db_block]
    set inst  [$iterm getInst]
    lassign [chain_end $iterm] ex py
    lassign [[[driver_iterm $root] getInst] getLocation] sx sy

    set net $root
    set chain {}
    for {set step 1} {$step <= $count} {incr step} {
        set name "[$inst getName]_clock_$step"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
        $buffer setLocation [expr {$sx + ($ex - $sx) * $step / $count}] [expr {$sy + ($py - $sy) * $step / $count}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        lappend chain $buffer
    }
    $iterm connect $net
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

# Nets of the free-running register tree, from the port through buffers
proc free_tree_nets {} {
    set queue [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
    set nets {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [clock_sinks $net] {
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    lrange $nets 1 end
}

# Buffers and nets never share a name, since netlist readers refuse that.
# The SRAM clocks get a root buffer of their own at the clock port, so that
# the register tree sees one more load there and keeps its balance. Each
# SRAM is driven by a chain of its own, from that root or, where the root is
# too far, from a net of the register tree within reach of the macro whose
# clock is early enough; one buffer input there shifts the registers behind
# it by a picosecond or two, where the 25 fF SRAM pin would have skewed them.
# Root and chain length are picked so that the SRAM's early arrival comes
# nearest to the registers' mean early arrival less the advance. The advance
# is taken at the fast corner, where the macros' input hold binds.
proc drive_macro_clocks {detached advance master longest reach} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set port  [$block findBTerm clk_core]
    set box   [$port getBBox]
    set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] macro_clock_root_buf]
    $root_buffer setLocation [expr {[$box xMax] + round(2.0 * $dbu)}] [$box yMin]
    $root_buffer setPlacementStatus PLACED
    [$root_buffer findITerm A] connect [$port getNet]
    set root [odb::dbNet_create $block macro_clock_root]
    $root setSigType CLOCK
    [$root_buffer findITerm Y] connect $root

    estimate_parasitics -placement
    set target [expr {[mean_register_arrival clk_core] - $advance}]
    set tree {}
    foreach net [free_tree_nets] {
        set driver [driver_iterm $net]
        set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_min]
        if {$arrival < $target} { lappend tree [list $net [$driver getInst]] }
    }

    # The chains load the root together, so a second round tunes each
    # chain again with the others in place.
    set chains {}
    foreach round {1 2} {
        foreach iterm $detached {
            if {[dict exists $chains $iterm]} { remove_chain $iterm [lindex [dict get $chains $iterm] 1] }
            set pin [get_pins "[[$iterm getInst] getName]/clk"]
            lassign [chain_end $iterm] ex ey
            set roots [list $root]
            foreach item $tree {
                lassign $item net driver
                lassign [$driver getLocation] dx dy
                if {abs($dx - $ex) + abs($dy - $ey) <= $reach * $dbu} { lappend roots $net }
            }
            set best {}
            set best_error 1e30
            foreach start $roots {
                for {set count 1} {$count <= $longest} {incr count} {
                    set chain [build_chain $start $iterm $count $master]
                    estimate_parasitics -placement
                    set error [expr {abs([get_property $pin arrival_min] - $target)}]
                    remove_chain $iterm $chain
                    if {$error < $best_error} {
                        set best [list $start $count]
                        set best_error $error
                    }
                }
            }
            lassign $best start count
            dict set chains $iterm [list $start [build_chain $start $iterm $count $master]]
            estimate_parasitics -placement
        }
    }
    dict for {iterm item} $chains {
        lassign $item start chain
        puts [format "macro clock %-34s %d buffers from %s" [[$iterm getInst] getName] [llength $chain] [$start getName]]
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
