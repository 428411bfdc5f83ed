# ============================================================================
# idle_power.tcl : idle against full-load standard-cell power, typical corner
# ============================================================================

source scripts/open_layout.tcl
package require json

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The simulator's SAIF lists each net once, under the top of the netlist.
# read_saif takes names there for pins of the top, so it finds only the
# ports. Each net's toggle count and time at 1 are read here instead and
# given to every pin on the net.
proc read_activity {path} {
    set channel [open [need_file $path]]
    set text [read $channel]
    close $channel
    if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration] ||
        ![regexp {\(TIMESCALE\s+1\s*ps\)} $text]} {
        error "$path: no duration in ps"
    }
    set start [string first "(INSTANCE dut" $text]
    if {$start < 0} { error "$path: no instance dut" }
    set stop [string first "(INSTANCE " $text [expr {$start + 1}]]
    set pattern {\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)}
    set nets {}
    foreach {entry name low high unknown toggles} [regexp -all -inline $pattern [string range $text $start $stop]] {
        dict set nets [string map {\\ {}} $name] [list $high $unknown $toggles]
    }
    if {![dict size $nets]} { error "$path: no nets" }
    list [expr {$duration * 1e-12}] $nets
}

# Pins of each net, looked up once for all windows
proc net_pins {} {
    if {[info exists ::net_pins]} { return $::net_pins }
    set supplies [dict values $::supply_nets]
    set ::net_pins {}
    foreach net [get_nets *] {
        set name [string map {\\ {}} [get_full_name $net]]
        if {$name in $supplies} continue
        dict set ::net_pins $name [get_pins -of_objects $net]
    }
    return $::net_pins
}

proc annotate {seconds nets} {
    set counts {nets 0 missing 0 pins 0 unknown 0 names {}}
    dict for {name pins} [net_pins] {
        dict incr counts nets
        if {![dict exists $nets $name]} {
            dict incr counts missing
            dict lappend counts names $name
            foreach pin $pins { sta::unset_power_pin_activity $pin }
            continue
        }
        lassign [dict get $nets $name] high unknown toggles
        if {$unknown} { dict incr counts unknown }
        set known [expr {$seconds * 1e12 - $unknown}]
        set duty [expr {$known > 0 ? $high / $known : 0.5}]
        foreach pin $pins {
            sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] $duty
            dict incr counts pins
        }
    }
    return $counts
}

# ----------------------------------------------------------------------------
# Window checks
# ----------------------------------------------------------------------------

proc net_of {inst port} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $port} {
            return [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
        }
    }
    error "[get_full_name $inst] has no pin $port"
}

# Nets that tell the state of the design: each clock gate's output, each
# SRAM clock, the ports, and need_table, whose register holds 0 once a table
# is loaded.
proc state_nets {} {
    set found {}
    foreach inst [get_cells -filter "ref_name =~ ICG*" *] {
        dict set found gate:[get_full_name $inst] [net_of $inst GCLK]
    }
    foreach inst [get_cells *] {
        if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        dict set found sram:[get_full_name $inst] [net_of $inst clk]
    }
    foreach port {clk_core clk_apb rst_core_n rst_apb_n apb_psel bin_tvalid res_tvalid} {
        dict set found $port $port
    }
    set table [get_cells -quiet {u_shadow.need_table*}]
    if {[llength $table] != 1} { error "no single need_table register" }
    # The scan flop has only QN, so a loaded table reads 1 there.
    dict set found table_loaded [net_of $table QN]
    if {[llength [dict filter $found key gate:*]] < 5} { error "fewer than five clock gates" }
    return $found
}

proc level {nets name} {
    if {![dict exists $nets $name]} { error "net $name not in the activity file" }
    dict get $nets $name
}

proc check_window {seed window path seconds nets state period} {
    set label "seed $seed $window"
    set cycles [expr {$seconds / $period}]
    note ""
    note [format "%s window     %.0f core cycles (%.3f us), %s" $label $cycles [expr {$seconds * 1e6}] $path]
    lassign [level $nets [dict get $state clk_core]] high unknown toggles
    judge [expr {$toggles >= 2 * $cycles - 2}] "$label: clk_core runs ($toggles edges)"
    lassign [level $nets [dict get $state clk_apb]] high unknown toggles
    set apb_period [expr {[get_property [get_clocks clk_apb] period] * 1e-12}]
    judge [expr {$toggles >= 2 * $seconds / $apb_period - 2}] "$label: clk_apb runs ($toggles edges)"
    foreach reset {rst_core_n rst_apb_n} {
        lassign [level $nets [dict get $state $reset]] high unknown toggles
        judge [expr {$high == round($seconds * 1e12)}] "$label: $reset released"
    }
    dict for {key net} [dict filter $state key gate:*] {
        lassign [level $nets $net] high unknown toggles
        set open [expr {100.0 * $toggles / (2 * $cycles)}]
        set gate [string range $key 5 end]
        if {$window eq "idle"} {
            judge [expr {$toggles == 0}] [format "%s: %-28s closed (open %.1f %% of cycles)" $label $gate $open]
        } elseif {[string match *engine* $gate]} {
            judge [expr {$open >= 50}] [format "%s: %-28s open %.1f %% of cycles" $label $gate $open]
        } else {
            note [format "info  %s: %-28s open %.1f %% of cycles" $label $gate $open]
        }
    }
    set running 0
    set srams [dict filter $state key sram:*]
    dict for {key net} $srams {
        lassign [level $nets $net] high unknown toggles
        if {$toggles} { incr running }
    }
    note "info  $label: $running of [dict size $srams] SRAM clocks run"
    if {$window eq "idle"} {
        lassign [level $nets [dict get $state table_loaded]] high unknown toggles
        judge [expr {$high == round($seconds * 1e12)}] "$label: metric table loaded"
        foreach port {apb_psel bin_tvalid res_tvalid} {
            lassign [level $nets [dict get $state $port]] high unknown toggles
            judge [expr {$high == 0 && $toggles == 0}] "$label: $port held at 0"
        }
    }
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Groups in W: {standard cells, clock network, sequential, combinational,
# macros}. Standard cells are the total less the macros and pads.
proc power_groups {} {
    with_output_to_variable text { report_power -format json -digits 6 }
    set groups [json::json2dict $text]
    set total [dict get $groups Total total]
    set macro [dict get $groups Macro total]
    set pad   [dict get $groups Pad total]
    list [expr {$total - $macro - $pad}] [dict get $groups Clock total] \
        [dict get $groups Sequential total] [dict get $groups Combinational total] $macro
}

proc mw {watts} { format %7.3f [expr {$watts * 1e3}] }

# Checks one window of one seed, annotates it and returns its power groups
proc window_power {seed window state period} {
    set path [file join $::env(ACTIVITY_DIR) seed$seed $window.saif]
    if {![file readable $path]} {
        error "no activity file $path, see [file rootname $path].log"
    }
    lassign [read_activity $path] seconds nets
    check_window $seed $window $path $seconds $nets $state $period
    set counts [annotate $seconds $nets]
    set covered [expr {[dict get $counts nets] - [dict get $counts missing]}]
    set share [expr {100.0 * $covered / [dict get $counts nets]}]
    note [format "info  seed %s %s: activity on %d of %d nets (%.2f %%), %d pins, %d nets unknown for a time" \
        $seed $window $covered [dict get $counts nets] $share [dict get $counts pins] [dict get $counts unknown]]
    foreach name [lrange [dict get $counts names] 0 4] { note "info  seed $seed $window: no activity for net $name" }
    judge [expr {$share >= 95}] "seed $seed $window: activity on at least 95 % of the nets"
    power_groups
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

finish {
    set limit_pct $env(IDLE_LIMIT_PCT)
    set seeds $env(SEEDS)
    if {![llength $seeds]} { error "no seeds given" }
    read_corner typical
    set renamed [read_layout]
    read_parasitics
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set period [expr {[get_property [get_clocks clk_core] period] * 1e-12}]

    note "layout          $layout/final.def"
    note "parasitics      $env(CHECK_SPEF), extracted afresh ($renamed buffers renamed apart from their nets)"
    note "corner          typical (TT libraries, the macros' typical views), clocks propagated"
    note "seeds           $seeds"
    note "info  [llength [unannotated_drivers]] driver pins without parasitics"

    set state [state_nets]
    set ratios {}

    # A seed that cannot be measured is a miss of its own, and the other
    # seeds are still measured.
    foreach seed $seeds {
        if {[catch {
            set power {}
            foreach window {busy idle} {
                dict set power $window [window_power $seed $window $state $period]
            }
        } message]} {
            judge 0 "seed $seed: cannot measure, [lindex [split $message \n] 0]"
            continue
        }

        note ""
        note "seed $seed                 full load       idle   (mW, typical corner)"
        foreach {label index} {"standard cells" 0 "  clock network" 1 "  sequential" 2 "  combinational" 3 "SRAM macros (estimate)" 4} {
            note [format "%-22s   %s    %s" $label [mw [lindex [dict get $power busy] $index]] [mw [lindex [dict get $power idle] $index]]]
        }
        foreach window {busy idle} {
            lassign [dict get $power $window] cells clock
            note [format "clock share, %-4s      %5.1f %% of standard-cell power" $window [expr {100.0 * $clock / $cells}]]
        }
        set busy [lindex [dict get $power busy] 0]
        set idle [lindex [dict get $power idle] 0]
        if {$busy <= 0} {
            judge 0 "seed $seed: no full-load power"
            continue
        }
        dict set ratios $seed [list [expr {100.0 * $idle / $busy}] $busy $idle]
    }

    # Seeds side by side
    note ""
    note "seed      full load       idle   idle share   (standard cells, mW)"
    set worst ""
    dict for {seed figures} $ratios {
        lassign $figures ratio busy idle
        note [format "%-6s      %s    %s     %6.2f %%" $seed [mw $busy] [mw $idle] $ratio]
        if {$worst eq "" || $ratio > [lindex [dict get $ratios $worst] 0]} { set worst $seed }
    }
    if {$worst eq ""} { error "no seed was measured" }
    set worst_ratio [lindex [dict get $ratios $worst] 0]
    judge [expr {$worst_ratio <= $limit_pct}] \
        [format "idle standard-cell power %.2f %% of full load at seed %s, the worst of %d (limit %s %%)" \
            $worst_ratio $worst [dict size $ratios] $limit_pct]
}
