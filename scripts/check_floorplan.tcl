# ============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ============================================================================

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }
proc pass {text} { puts "ok   $text" }
proc note {text} { puts "info $text" }

proc main {} {
    global env
    set design $env(DESIGN)
    set layout $env(CHECK_DEF)
    source flow/$design/setup.tcl
    foreach name {utilisation aspect macro_halo_x macro_halo_y signal_layers clock_layers
                  pin_layer supply_layer scan_chains apb_chain fanout_limit layer_control spare_prefix pin_tables lanes} {
        upvar #0 $name value
        set value [set $name]
    }
    if {![file readable $layout]} { error "no layout at $layout" }

    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_def $layout

    set ::block [ord::get_db_block]
    set ::dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    if {$::block eq "NULL" || $::block eq ""} { error "no design in $layout" }

    check_outline
    check_macros
    check_pins
    check_layers
    check_chains
    check_fanout
}

proc um {value} { expr {double($value) / $::dbu} }
proc area {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }

# ----------------------------------------------------------------------------
# Outline and utilisation
# ----------------------------------------------------------------------------

# The placed utilisation starts at the target and may grow by the scan flops
# and repair buffers, at most by the allowance below.
proc check_outline {} {
    set core [$::block getCoreArea]
    set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
    set ratio [expr {double([$core dx]) / [$core dy]}]
    set used 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
            set used [expr {$used + [area $master]}]
        }
    }
    set placed [expr {$used / $core_um2}]
    set text [format "outline %.1f x %.1f um, ratio %.2f, utilisation %.1f %%" \
        [um [$core dx]] [um [$core dy]] $ratio [expr {100 * $placed}]]
    if {abs($ratio - $::aspect) > 0.1 * $::aspect} {
        fail "$text: ratio not within 10 % of $::aspect"
    } elseif {$placed < $::utilisation - 0.02 || $placed > $::utilisation + 0.12} {
        fail "$text: utilisation outside [expr {100 * $::utilisation - 2}] to [expr {100 * $::utilisation + 12}] %"
    } else {
        pass $text
    }
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

proc check_macros {} {
    set core [$::block getCoreArea]
    set halo_x [expr {round($::macro_halo_x * $::dbu)}]
    set halo_y [expr {round($::macro_halo_y * $::dbu)}]
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set before [llength $::failures]
    if {[llength $macros] != 10} { fail "[llength $macros] macros, 10 expected" }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY MX R180}} { fail "macro $name turned $orient" ; continue }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name leaves the core"
        }
        lassign [$inst getOrigin] x y
        set grid [[ord::get_db_tech] getManufacturingGrid]
        if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "macro $name off the manufacturing grid" }
    }
    if {[llength $::failures] == $before} {
        pass "[llength $macros] macros, orientations [lsort -unique [lmap inst $macros {$inst getOrient}]]"
    }

    set intruders 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
                [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
                if {$intruders < 5} { fail "[$inst getName] inside the keep-out of [$macro getName]" }
                incr intruders
            }
        }
    }
    if {$intruders} { fail "$intruders cells inside macro keep-outs" } else { pass "keep-outs clear" }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {name} {
    foreach pattern {res_* irq scan_out*} { if {[string match $pattern $name]} { return east } }
    return west
}

proc check_pins {} {
    set die [$::block getDieArea]
    set wrong 0
    set count 0
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$supply} {
                    if {$layer ne $::supply_layer} { fail "supply pin $name on $layer"; incr wrong }
                    continue
                }
                incr count
                set side [expr {[$box xMin] <= [$die xMin] ? "west" :
                                [$box xMax] >= [$die xMax] ? "east" : "inside"}]
                if {$side ne [pin_side $name]} { fail "pin $name on the $side edge"; incr wrong }
                if {$layer ne $::pin_layer} { fail "pin $name on $layer"; incr wrong }
            }
        }
        if {!$supply && ![llength [$bterm getBPins]]} { fail "pin $name not placed"; incr wrong }
    }
    if {!$wrong} { pass "$count signal pins on their edges on $::pin_layer, supply pins on $::supply_layer" }

    # Where the lane count has a pin table, every signal pin has the table's
    # layer and shape, so the pins are those of the release that it names.
    if {![dict exists $::pin_tables $::lanes]} {
        note "no pin table for $::lanes lanes, pin places not compared"
        return
    }
    set table [dict get $::pin_tables $::lanes]
    set rows {}
    set channel [open $table]
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line name layer x y xl yl xh yh
        dict set rows $name [list $layer [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]]
    }
    close $channel
    set moved 0
    set seen 0
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $rows $name]} { fail "pin $name is not in $table"; incr moved; continue }
        incr seen
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$shapes ne [list [dict get $rows $name]]} {
            fail "pin $name is at $shapes, not at [dict get $rows $name] as $table gives"
            incr moved
        }
    }
    if {$seen != [dict size $rows]} { fail "$table has [dict size $rows] pins, the layout $seen of them"; incr moved }
    if {!$moved} { pass "$seen signal pins in the places and shapes of $table" }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

proc check_layers {} {
    set tech [ord::get_db_tech]
    lassign [split $::signal_layers -] low high
    set top [[$tech findLayer $high] getRoutingLevel]
    set ceiling [[$tech findLayer M7] getRoutingLevel]
    if {$top > $ceiling} { fail "signal layers $::signal_layers reach above M7" ; return }
    lassign [split $::clock_layers -] low high
    if {[[$tech findLayer $high] getRoutingLevel] > $ceiling} { fail "clock layers $::clock_layers reach above M7"; return }
    set above 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != 7} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && $layer ne "" && [$layer getRoutingLevel] > $ceiling} { incr above; break }
        }
    }
    if {$above} { fail "$above signal nets routed above M7" } else { pass "signal layers $::signal_layers, clock layers $::clock_layers" }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
    if {$net eq "NULL" || $net eq ""} { return "" }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc input_of {inst} {
    foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && $iterm ne ""} { return $iterm }
    }
    return ""
}

# The clock port behind a register, through buffers, inverters and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set source [$driver getInst]
        if {![regexp {^(BUF|INV|HB|ICG|CKINV)} [[$source getMaster] getName]]} { return "" }
        set net [[input_of $source] getNet]
    }
    return ""
}

proc check_chains {} {
    set scan {}
    set plain 0
    set spares 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        # A spare flop stays off the chains while its output is open.
        if {[string match SDF* $master] && [string match ${::spare_prefix}* [$inst getName]]} {
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                incr spares
                continue
            }
        }
        if {[string match SDF* $master]} { dict set scan $inst 0 }
        if {[regexp {^DFF|^DHL|^DLL} $master]} { incr plain }
    }
    if {$plain} { fail "$plain flops without scan" }
    if {$spares} { note "$spares spare flops with open outputs, off the chains" }

    set listed 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set port [$::block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || $port eq ""} { fail "no port scan_in\[$chain\]"; continue }
        set net [$port getNet]
        set length 0
        set last ""
        set clocks {}
        while 1 {
            lassign [next_hop $net] next following
            if {$next eq ""} break
            if {[dict get $scan $next]} { fail "chain $chain meets [$next getName] twice"; break }
            dict set scan $next 1
            dict set clocks [clock_port $next] 1
            incr length
            set last $next
            set net $following
        }
        set ends [expr {[$::block findBTerm "scan_out\[$chain\]"] in [ports_behind $net]}]
        set want [expr {$chain == $::apb_chain ? "clk_apb" : "clk_core"}]
        set text "chain $chain: $length flops on [dict keys $clocks]"
        if {!$length || !$ends} {
            fail "$text, not ending at scan_out\[$chain\]"
        } elseif {[dict keys $clocks] ne $want} {
            fail "$text, $want expected"
        } elseif {[ends_on_first_stage $last $want]} {
            fail "$text, ends on the first stage of a synchroniser ([$last getName])"
        } else {
            pass $text
        }
        incr listed $length
    }
    set missing [llength [lmap {inst seen} $scan { expr {$seen ? [continue] : $inst} }]]
    if {$missing} { fail "$missing scan flops on no chain" } else { pass "$listed scan flops, all on chains" }

    set enable [[$::block findBTerm scan_en] getNet]
    set loads [llength [lmap iterm [$enable getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {$loads > $::fanout_limit} { fail "scan_en drives $loads pins without a buffer tree" } else { pass "scan_en drives a buffer tree ($loads loads at the port)" }
}

# The scan input pin reached from a net through buffers and inverters, and
# the net at the flop's output: {inst net}, or empty at the chain's end.
proc next_hop {net} {
    set found [buffered_loads $net 0]
    foreach iterm $found {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set inst [$iterm getInst]
            return [list $inst [[$inst findITerm QN] getNet]]
        }
    }
    return {}
}

proc buffered_loads {net depth} {
    set found {}
    if {$net eq "NULL" || $net eq ""} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$depth < 16 && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend found {*}[buffered_loads [$out getNet] [expr {$depth + 1}]] }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc ports_behind {net} {
    set ports {}
    if {$net eq "NULL" || $net eq ""} { return {} }
    lappend ports {*}[$net getBTerms]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend ports {*}[ports_behind [$out getNet]] }
            }
        }
    }
    return $ports
}

# A register whose data comes straight from a port or from the other clock.
proc ends_on_first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        if {[string match *dbBTerm* $driver]} { return 1 }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match SDF* $master]} { return [expr {[clock_port $source] ne $clock}] }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return 0 }
        set net [[input_of $source] getNet]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Layer-control fanout
# ----------------------------------------------------------------------------

# Sinks are counted through buffers and inverters, so a repair tree does not
# hide a register that drives too many lanes. The scan input of the next flop
# in the chain is no functional sink.
proc sinks {net depth} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$depth < 16 && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { incr count [sinks [$out getNet] [expr {$depth + 1}]] }
            }
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            incr count
        }
    }
    incr count [llength [$net getBTerms]]
    return $count
}

proc check_fanout {} {
    set counted {}
    set matches {}
    foreach pattern $::layer_control { dict set matches $pattern 0 }
    foreach inst [$::block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set match 0
        foreach pattern $::layer_control {
            if {[string match $pattern $name]} { dict incr matches $pattern; set match 1; break }
        }
        if {!$match} continue
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr count [sinks [$iterm getNet] 0] }
        }
        lappend counted [list $count $name]
    }

    # A pattern that matches nothing means the RTL names have moved away.
    dict for {pattern count} $matches {
        if {!$count} { fail "no layer-control register matches $pattern" }
    }
    if {![llength $counted]} return

    set counted [lsort -integer -decreasing -index 0 $counted]
    set over [llength [lmap item $counted { expr {[lindex $item 0] > $::fanout_limit ? 1 : [continue]} }]]
    if {$over} {
        fail "$over of [llength $counted] layer-control registers drive more than $::fanout_limit sinks"
    } else {
        pass "[llength $counted] layer-control registers drive at most $::fanout_limit sinks"
    }
    foreach item [lrange $counted 0 9] {
        puts [format "info %5d sinks  %s" {*}$item]
    }

    # Registers over the limit, by RTL name without bit indices
    set groups {}
    foreach item [lrange $counted 0 [expr {$over - 1}]] {
        lassign $item count name
        dict lappend groups [regsub -all {\\\[[0-9]+\\\]|\$_[A-Z_]+_$} $name {}] $count
    }
    dict for {base counts} $groups {
        puts [format "info %5d sinks at most in %d registers %s" [lindex $counts 0] [llength $counts] $base]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[catch main message]} {
    puts "FAIL check_floorplan could not run: $message"
    exit 1
}
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: passed"
exit 0
