# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# Each check prints what it found and raises an error on any fault, so the
# stage exits non-zero before it writes its database.
proc stop_on_faults {check faults} {
    if {![llength $faults]} {
        puts "check $check: passed"
        return
    }
    foreach fault [lrange $faults 0 19] { puts "check $check: $fault" }
    if {[llength $faults] > 20} { puts "check $check: [expr {[llength $faults] - 20}] more" }
    error "check $check failed with [llength $faults] faults"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A name that matches nothing is only a warning to the timer, so every
# warning given while the constraints are read stops the stage.
proc read_constraints {file} {
    tee -variable messages [list read_sdc $file]
    set faults {}
    foreach line [split $messages \n] {
        if {[regexp -nocase {warning|error} $line]} { lappend faults [string trim $line] }
    }
    stop_on_faults "constraints ($file)" $faults
}

# The timer lists an endpoint as unconstrained when no clocked path reaches
# it, which includes the reset synchronisers' first stages. Those are bounded
# by set_max_delay, so an endpoint counts as a fault only if it has no setup
# slack at all. Inputs without a delay are the asynchronous ones, which the
# same bound covers, so that check is left out.
proc check_endpoints {} {
    tee -variable report -quiet {
        check_setup -verbose -no_output_delay -unconstrained_endpoints -no_clock \
            -multiple_clock -loops -generated_clocks -clock_gating
    }
    set faults {}
    set heading ""
    foreach line [split $report \n] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} continue
        set name [string trim $line]
        if {$name eq ""} continue
        if {[string match "*unconstrained endpoint*" $heading]} {
            set object [get_pins -quiet $name]
            if {![llength $object]} { set object [get_ports -quiet $name] }
            if {[llength $object]} {
                set slack [get_property $object slack_max]
                if {[string is double -strict $slack] && abs($slack) < 1e9} continue
            }
            lappend faults "unconstrained endpoint $name"
        } else {
            lappend faults "$heading $name"
        }
    }
    stop_on_faults endpoints $faults
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The router writes its report even when it found nothing, so a missing
# report is a fault.
proc check_routing {drc_report antenna_report} {
    set faults {}
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" $line]} { lappend faults [string trim $line] }
        }
        close $channel
    } else {
        lappend faults "no router report $drc_report"
    }
    stop_on_faults "router violations" $faults

    set antennas [check_antennas -report_file $antenna_report]
    set faults {}
    if {$antennas} { lappend faults "$antennas nets break the antenna rules" }
    stop_on_faults antennas $faults
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc check_macros {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$tech getDbUnitsPerMicron]
    set grid  [$tech getManufacturingGrid]
    set core  [$block getCoreArea]
    set step_x [expr {round($::macro_step_x * $dbu)}]
    set step_y [expr {round($::macro_step_y * $dbu)}]
    set halo_x [expr {round($::macro_halo_x * $dbu)}]
    set halo_y [expr {round($::macro_halo_y * $dbu)}]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY MX R180}} { lappend faults "$name turned $orient" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$grid > 0 && $edge % $grid} { lappend faults "$name off the manufacturing grid"; break }
        }
        if {[$box xMin] % $step_x || [$box yMin] % $step_y} {
            lappend faults [format "%s at %.3f %.3f, off the %.3f x %.3f um macro grid" $name \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                $::macro_step_x $::macro_step_y]
        }
    }

    # A macro may touch a neighbour's halo but not enter it.
    foreach first $macros {
        set a [$first getBBox]
        foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
            set b [$second getBBox]
            if {[$a xMax] + $halo_x > [$b xMin] && [$b xMax] + $halo_x > [$a xMin] &&
                [$a yMax] + $halo_y > [$b yMin] && [$b yMax] + $halo_y > [$a yMin]} {
                lappend faults "[$first getName] and [$second getName] overlap or enter each other's halo"
            }
        }
    }
    puts "check macros: [llength $macros] macros"
    stop_on_faults macros $faults
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Before placement the grid check ignores cells that are not yet placed.
proc check_supplies {args} {
    global_connect
    set block [ord::get_db_block]
    set faults {}
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getName] ne [dict get $::supply_nets $type]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $::supply_nets $type]"
            }
        }
    }
    puts "check supplies: $pins supply pins"
    foreach net [dict values $::supply_nets] {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            lappend faults "check_power_grid fails on $net ($message)"
        }
    }
    stop_on_faults supplies $faults
}
