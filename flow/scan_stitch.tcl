# ============================================================================
# scan_stitch.tcl : scan chains by placed location
# ============================================================================

# Chain 15 holds the clk_apb flops and chains 0 to 14 share the clk_core
# flops, so no chain crosses a domain and no lockup latch is needed. Each
# chain runs from its scan_in pin on the west edge to its scan_out pin on the
# east edge, through one horizontal band of the core in columns that turn
# back and forth.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set column_width [expr {10 * $dbu}]

set apb_flops {}
foreach cell [all_registers -clock $scan_clock_apb -cells] {
    dict set apb_flops [sta::sta_to_db_inst $cell] 1
}
set core_flops {}
set chain_apb  {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    if {[dict exists $apb_flops $inst]} {
        lappend chain_apb $inst
    } else {
        lappend core_flops $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# West to east in columns, down one column and up the next.
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set column [expr {$x / $::column_width}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A flop whose data comes from an input port or from a flop of the other
# domain is the first stage of a synchroniser, where no chain may end.
proc first_stage {inst apb} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL" && $net ne ""} {
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match SDF* $master]} {
            return [expr {[dict exists $::apb_flops $source] != $apb}]
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return 0 }
        set input ""
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq ""} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chain contents
# ----------------------------------------------------------------------------

set core_chains [expr {$scan_chains - 1}]
set by_height {}
foreach inst $core_flops {
    lappend by_height [list [lindex [centre $inst] 1] $inst]
}
set by_height [lmap item [lsort -integer -index 0 $by_height] { lindex $item 1 }]
set total [llength $by_height]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [serpentine [lrange $by_height $first $last]]
}
lappend chains [serpentine $chain_apb]

# The flop that a first stage feeds, through buffers and inverters
proc second_stage {inst} {
    set queue [list [[$inst findITerm QN] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net eq ""} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} { return $load }
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return ""
}

# A first stage is followed in its chain by its own second stage, so that in
# shift mode too it feeds the next flop of the synchroniser and nothing else.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set apb [expr {$chain == $apb_chain}]
    set flops [lindex $chains $chain]
    foreach inst $flops {
        if {![first_stage $inst $apb]} continue
        set next [second_stage $inst]
        if {$next eq "" || [lsearch -exact $flops $next] < 0} continue
        set flops [lsearch -all -inline -not -exact $flops $next]
        set flops [linsert $flops [expr {[lsearch -exact $flops $inst] + 1}] $next]
    }
    lset chains $chain $flops
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

file mkdir $build/reports
set listing [open $build/reports/scan_chains.txt w]
set ties {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} { error "scan stitch: chain $chain is empty" }

    set apb [expr {$chain == $apb_chain}]
    set tail [expr {[llength $flops] - 1}]
    while {$tail > 0 && [first_stage [lindex $flops end] $apb]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
        incr tail -1
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [$port getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL" || $net eq ""} {
            set net [odb::dbNet_create $block "scan_hop_[$inst getId]"]
            $output connect $net
        }
        puts $listing "$chain [$inst getName]"
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old  [$port getNet]
    if {$old ne "NULL" && $old ne ""} {
        $port disconnect
        lappend ties $old
    }
    $port connect $net
    puts "scan chain $chain: [llength $flops] flops"
}
close $listing

# The outputs were tied low in the netlist: drop ties that now drive nothing.
foreach net [lsort -unique $ties] {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads || [llength [$net getBTerms]]} continue
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers { odb::dbInst_destroy $inst }
}
