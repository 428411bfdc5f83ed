# ============================================================================
# clock_tree.tcl : skew, insertion and SRAM clock lead at one corner
# ============================================================================

source scripts/open_layout.tcl

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc arrival {pin which} { get_property $pin arrival_${which}_rise }

proc clock_gate {cell} { string match ICG* [get_property $cell ref_name] }

proc macro {cell} { [[sta::sta_to_db_inst $cell] getMaster] isBlock }

# Rising-edge register clock pins of one clock, without macros and clock
# gates, as {name early late} with times in ps
proc register_arrivals {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[macro $cell] || [clock_gate $cell]} continue
        lappend found [list [get_full_name $cell] [arrival $pin min] [arrival $pin max]]
    }
    if {![llength $found]} { error "no registers on $clock" }
    return $found
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Registers that sample or drive a port of the clock, by name
proc port_registers {clock} {
    set found {}
    foreach port [get_ports {bin_* res_* irq}] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells { dict set found [get_full_name $cell] 1 }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

finish {
    set corner $env(CORNER)
    set skew_pct $env(SKEW_LIMIT_PCT)
    set insertion_limit $env(INSERTION_LIMIT_PS)
    lassign $env(SRAM_LEAD_PS) lead_low lead_high

    read_corner $corner
    set renamed [read_layout]
    read_parasitics
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    # The tree is measured without the 5 % derates, which belong to the
    # paths and not to the tree. Pin properties are read only after a full
    # update, which the slack query makes, since before it they crash the
    # timer.
    unset_timing_derate
    report_worst_slack -max

    note "clock tree at the $corner corner, $layout/final.def, no derates"
    note "parasitics      $env(CHECK_SPEF), extracted afresh ($renamed buffers renamed apart from their nets)"

    # Clock nets without parasitics would time the tree on pin loads alone.
    set missing {}
    foreach name [unannotated_drivers] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [sta::is_clock $pin]} { lappend missing [get_full_name $pin] }
    }
    judge [expr {![llength $missing]}] "$corner: parasitics on every clock net ([llength $missing] clock drivers without)"
    foreach name [lrange $missing 0 4] { note "info  no parasitics behind $name" }

    foreach clock {clk_core clk_apb} {
        set period [get_property [get_clocks $clock] period]
        set registers [register_arrivals $clock]
        set early [lmap item $registers { lindex $item 1 }]
        set late  [lmap item $registers { lindex $item 2 }]
        set middle [lmap item $registers { expr {([lindex $item 1] + [lindex $item 2]) / 2.0} }]
        set ranked [lsort -real -index 1 [lmap item $registers value $middle { list [lindex $item 0] $value }]]
        lassign [lindex $ranked 0] first first_at
        lassign [lindex $ranked end] last last_at
        set skew [expr {$last_at - $first_at}]
        set skew_limit [expr {$skew_pct / 100.0 * $period}]

        note ""
        note [format "%s, %d registers" $clock [llength $registers]]
        note [format "  insertion        %6.1f to %6.1f ps (early to late), mean %.1f ps" \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [mean $middle]]
        note [format "  earliest         %6.1f ps  %s" $first_at $first]
        note [format "  latest           %6.1f ps  %s" $last_at $last]
        # The spread over all registers bounds the skew of every related pair.
        judge [expr {$skew <= $skew_limit}] [format "%s %s: skew, latest less earliest register, %.1f ps (limit %.1f ps, %s %% of %.0f ps)" \
            $corner $clock $skew $skew_limit $skew_pct $period]
        if {$corner eq "slow"} {
            set insertion [tcl::mathfunc::max {*}$late]
            judge [expr {$insertion <= $insertion_limit}] [format "%s %s: insertion %.1f ps (limit %s ps)" \
                $corner $clock $insertion $insertion_limit]
        }
        if {$clock ne "clk_core"} continue

        # Port registers around the mean arrival, which sign-off judges itself
        set ports [port_registers $clock]
        set mean [mean $middle]
        set spread 0.0
        foreach item $ranked {
            lassign $item name value
            if {[dict exists $ports $name]} { set spread [expr {max($spread, abs($value - $mean))}] }
        }
        note [format "info  %s %s: registers on port paths lie within %.1f ps of the mean (sign-off's limit %.1f ps)" \
            $corner $clock $spread [expr {0.05 * $period}]]

        # SRAM clocks lead the registers' mean early arrival, set at the fast corner.
        set mean_early [mean $early]
        set macros [lmap cell [get_cells *] { expr {[macro $cell] ? $cell : [continue]} }]
        if {![llength $macros]} { error "no SRAM macros" }
        foreach cell $macros {
            set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
            if {[llength $pin] != 1} { error "[get_full_name $cell] has no pin clk" }
            set lead [expr {$mean_early - [arrival $pin min]}]
            set text [format "%s SRAM clock %-28s %5.1f ps ahead of the registers' mean early arrival" \
                $corner [get_full_name $cell] $lead]
            if {$corner eq "fast"} {
                judge [expr {$lead >= $lead_low && $lead <= $lead_high}] "$text (limit $lead_low to $lead_high ps)"
            } else {
                note "info  $text"
            }
        }
    }
}
