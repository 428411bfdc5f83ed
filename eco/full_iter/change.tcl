# ============================================================================
# change.tcl : CTRL.FULL_ITER on spare cells, version byte 2
# ============================================================================

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Instance names keep the netlist's escapes, as in u_regs.metric\[31\]\[4\].
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL" || $inst eq ""} { error "change: no instance $name" }
    return $inst
}

proc find_pin {path} {
    regexp {^(.*)/([^/]+)$} $path -> name pin
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "change: no pin $path" }
    return $iterm
}

proc net_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { return "nothing" }
    return [string map {\\ {}} [$net getName]]
}

# The script names nets of the routed base, so it stops on any pin that is
# not where the base had it.
proc require {path name} {
    set found [net_name [find_pin $path]]
    if {$found ne $name} { error "change: $path is on $found, not on $name" }
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

# The islands' gates, tie nets and the version ties are kept from the
# optimisers by dont_touch, which the database also holds against a
# reconnection, so the flag is lifted for each edit and set again.
proc reconnect {iterm net} {
    set inst  [$iterm getInst]
    set old   [$iterm getNet]
    set kept  [$inst isDoNotTouch]
    set tied  [expr {$old ne "NULL" && $old ne "" && [$old isDoNotTouch]}]
    $inst setDoNotTouch 0
    if {$tied} { $old setDoNotTouch 0 }
    $iterm disconnect
    if {$net ne ""} { $iterm connect $net }
    if {$tied} { $old setDoNotTouch 1 }
    $inst setDoNotTouch $kept
}

proc attach {name args} {
    set net [find_net $name]
    if {$net eq "NULL" || $net eq ""} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    foreach path $args { reconnect [find_pin $path] $net }
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($::microns)}]
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# Each island is the one nearest to a base register that its logic serves,
# measured from the register's origin to the island's outline, so that a
# rebuilt base with moved islands gives a new choice rather than a stale name.
set island_boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_r\d+_c\d+)_} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $island_boxes $island]} {
        lassign [dict get $island_boxes $island] x0 y0 x1 y1
        set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set island_boxes $island $edges
}
if {![dict size $island_boxes]} { error "change: the base has no spare islands" }

proc nearest_island {register} {
    lassign [[find_inst $register] getLocation] x y
    set best ""
    dict for {island edges} $::island_boxes {
        lassign $edges x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        set reach [expr {($dx + $dy) / double($::microns)}]
        if {$best eq "" || $reach < $best_reach} { set best $island; set best_reach $reach }
    }
    puts [format "change: %s is the island nearest to %s, %.1f um" $best $register $best_reach]
    return $best
}

# On the release 2.1 base: spare_r496_c2182, spare_r478_c2990, spare_r431_c4201
set apb_island  [nearest_island {u_regs.irq_enable$_DFFE_PP_}]
set core_island [nearest_island {u_regs.iter_limit[0]$_DFFE_PP_}]
set page_island [nearest_island {u_control.converged[1]$_DFFE_PP_}]
if {[llength [lsort -unique [list $apb_island $core_island $page_island]]] != 3} {
    error "change: the three groups of gates share an island ($apb_island, $core_island, $page_island)"
}

# Every spare cell used must still be idle, its output open.
set used [list \
    ${apb_island}_sdfh_0 ${apb_island}_sdfh_1 ${apb_island}_ao22_0 ${apb_island}_ao22_1 \
    ${apb_island}_inv_0 ${apb_island}_nor2_0 ${apb_island}_nor2_1 ${apb_island}_or2_0 \
    ${core_island}_sdfh_0 ${core_island}_inv_0 ${core_island}_nor2_0 ${core_island}_and2_0 \
    ${core_island}_ao22_0 \
    ${page_island}_sdfh_0 ${page_island}_nor2_0 ${page_island}_nor2_1 ${page_island}_or2_0 \
    ${page_island}_and2_0 ${page_island}_and2_1 ${page_island}_ao22_0 ${page_island}_ao22_1]
foreach cell $used {
    foreach iterm [[find_inst $cell] getITerms] {
        if {[$iterm isOutputSignal] && [net_name $iterm] ne "nothing"} {
            error "change: spare $cell already drives [net_name $iterm]"
        }
    }
}

# ----------------------------------------------------------------------------
# Base nets used
# ----------------------------------------------------------------------------

# APB side
require _136536_/Y      _078562_
require _136538_/Y      _078564_
require _136538_/A      _078563_
require _136308_/Y      _078334_
require _125549_/A      _067199_
require _125549_/Y      _067258_
require input30/A       {apb_pwdata[9]}
require rebuffer5805/A  net30
require rebuffer343/A   net5789
require rebuffer343/Y   net327
require _130025_/Y      net138
require rebuffer2661/A  net138

# Core side
require _132784_/Y      _074681_
require _132783_/B      net4839
require rebuffer4855/Y  net4839
require _117347_/Y      _058865_
require _117348_/A      _058865_
require _117348_/Y      _058866_
require {u_control.flipped[0]$_DFF_P_/QN} _000968_
require {u_control.flipped[1]$_DFF_P_/QN} _000969_
require {u_control.flipped[2]$_DFF_P_/QN} _000970_
require {u_control.flipped[3]$_DFF_P_/QN} _000971_
require _082391_/A2     _000968_
require _108301_/A2     _000969_
require _114587_/A2     _000970_
require _114588_/A2     _000971_

# Version ties
require {u_regs.u_version.g_bit[0].u_high/H} {u_regs.u_version.version[0]}
require {u_regs.u_version.g_bit[1].u_low/L}  {u_regs.u_version.version[1]}

# APB clock leaf
set apb_leaf [net_name [find_pin {u_regs.irq_enable$_DFFE_PP_/CLK}]]
if {![string match clknet_leaf_*_clk_apb $apb_leaf]} {
    error "change: u_regs.irq_enable is clocked by $apb_leaf, not by a clk_apb leaf"
}

# ----------------------------------------------------------------------------
# CTRL.FULL_ITER, APB register
# ----------------------------------------------------------------------------

# The spare flops have QN alone, so a register's true value comes from an
# inverter and each hold term is either that value gated by an existing
# complement or a NOR of QN with the load condition.
#   _078562_  CTRL write                  _078564_  neither CTRL write nor APB reset
#   net327    apb_pwdata[9], buffered     _078334_  configuration word load
#   _067258_  CTRL not selected           net138    read data bit 9 before the term

# full_iter in APB island sdfh_0, on the clk_apb leaf of u_regs.irq_enable
attach $apb_leaf      ${apb_island}_sdfh_0/CLK
attach full_iter_n    ${apb_island}_sdfh_0/QN

# inv_0: full_iter
attach full_iter      ${apb_island}_inv_0/Y
attach full_iter_n    ${apb_island}_inv_0/A

# ao22_0: D = write & apb_pwdata[9] | ~(write | reset) & full_iter
attach full_iter_next ${apb_island}_ao22_0/Y ${apb_island}_sdfh_0/D
attach _078562_       ${apb_island}_ao22_0/A1
attach net327         ${apb_island}_ao22_0/A2
attach _078564_       ${apb_island}_ao22_0/B1
attach full_iter      ${apb_island}_ao22_0/B2

# nor2_0, or2_0: read data bit 9 |= select_ctrl & full_iter
attach full_iter_read ${apb_island}_nor2_0/Y
attach _067258_       ${apb_island}_nor2_0/A
attach full_iter_n    ${apb_island}_nor2_0/B
attach read_data_9    ${apb_island}_or2_0/Y rebuffer2661/A
attach net138         ${apb_island}_or2_0/A
attach full_iter_read ${apb_island}_or2_0/B

# ----------------------------------------------------------------------------
# Held word, bit 7
# ----------------------------------------------------------------------------

# cfg_word[7] in APB island sdfh_1, same leaf
attach $apb_leaf        ${apb_island}_sdfh_1/CLK
attach full_iter_word_n ${apb_island}_sdfh_1/QN

# nor2_1: hold = cfg_word[7] & ~load
attach full_iter_word_hold ${apb_island}_nor2_1/Y
attach full_iter_word_n    ${apb_island}_nor2_1/A
attach _078334_            ${apb_island}_nor2_1/B

# ao22_1: D = load & full_iter | hold
attach full_iter_word_next ${apb_island}_ao22_1/Y ${apb_island}_sdfh_1/D
attach _078334_            ${apb_island}_ao22_1/A1
attach full_iter           ${apb_island}_ao22_1/A2
attach full_iter_word_hold ${apb_island}_ao22_1/B1 ${apb_island}_ao22_1/B2

# ----------------------------------------------------------------------------
# Core copy
# ----------------------------------------------------------------------------

#   _074681_  capture or core reset   net4839  core out of reset, buffered

# full_iter_core in core island sdfh_0, on its clk_core leaf
attach full_iter_core_n ${core_island}_sdfh_0/QN

# inv_0: cfg_word[7]
attach full_iter_word   ${core_island}_inv_0/Y
attach full_iter_word_n ${core_island}_inv_0/A

# nor2_0: hold = full_iter_core & ~(capture | reset)
attach full_iter_core_hold ${core_island}_nor2_0/Y
attach full_iter_core_n    ${core_island}_nor2_0/A
attach _074681_            ${core_island}_nor2_0/B

# and2_0: load = capture & ~reset
attach full_iter_core_load ${core_island}_and2_0/Y
attach _074681_            ${core_island}_and2_0/A
attach net4839             ${core_island}_and2_0/B

# ao22_0: D = load & cfg_word[7] | hold
attach full_iter_core_next ${core_island}_ao22_0/Y ${core_island}_sdfh_0/D
attach full_iter_core_load ${core_island}_ao22_0/A1
attach full_iter_word      ${core_island}_ao22_0/A2
attach full_iter_core_hold ${core_island}_ao22_0/B1 ${core_island}_ao22_0/B2

# ----------------------------------------------------------------------------
# Sample at decode start
# ----------------------------------------------------------------------------

#   _058865_  phase is PHASE_TAKE   _058866_  phase is not PHASE_TAKE

# full_run in page island sdfh_0, on its clk_core leaf
attach full_run_n ${page_island}_sdfh_0/QN

# nor2_0: hold = full_run & ~take
attach full_run_hold ${page_island}_nor2_0/Y
attach full_run_n    ${page_island}_nor2_0/A
attach _058865_      ${page_island}_nor2_0/B

# nor2_1: load = take & full_iter_core
attach full_run_load    ${page_island}_nor2_1/Y
attach _058866_         ${page_island}_nor2_1/A
attach full_iter_core_n ${page_island}_nor2_1/B

# or2_0: D = load | hold
attach full_run_next ${page_island}_or2_0/Y ${page_island}_sdfh_0/D
attach full_run_load ${page_island}_or2_0/A
attach full_run_hold ${page_island}_or2_0/B

# ----------------------------------------------------------------------------
# Converged flags
# ----------------------------------------------------------------------------

# Each page's converged_now is an AO221 of ~parity_bad & ~flipped,
# ~parity_bad & checking and converged. Its ~flipped input is gated with
# ~full_run, which gives converged | ~parity_bad & (~flipped & ~full_run |
# checking). The AO22s serve as AND gates with B1 and B2 left on the tie.

# page island and2_0, and2_1, ao22_0, ao22_1: ~flipped[p] & ~full_run
set page_gates [list ${page_island}_and2_0 ${page_island}_and2_1 \
                    ${page_island}_ao22_0 ${page_island}_ao22_1]
set page_cells {_082391_ _108301_ _114587_ _114588_}
set flip_nets  {_000968_ _000969_ _000970_ _000971_}
foreach page {0 1 2 3} gate $page_gates cell $page_cells flip $flip_nets {
    if {[string match *and2* $gate]} {
        attach $flip      $gate/A
        attach full_run_n $gate/B
    } else {
        attach $flip      $gate/A1
        attach full_run_n $gate/A2
    }
    attach page_${page}_may_converge $gate/Y $cell/A2
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each used spare goes in front of the nearest listed flop on a leaf of its
# own clock, which is chain 15 for clk_apb. The spare takes that flop's scan
# input and its scan enable, a buffered net of the scan_en tree, and drives
# the flop's scan input in turn.
set listing_lines {}
set source [open $::base_dir/reports/scan_chains.txt]
while {[gets $source line] >= 0} { lappend listing_lines $line }
close $source

set spare_groups [list \
    [list ${apb_island}_sdfh_0 ${apb_island}_sdfh_1] \
    [list ${core_island}_sdfh_0] \
    [list ${page_island}_sdfh_0]]
set splices {}
foreach group $spare_groups {
    set first [find_inst [lindex $group 0]]
    set clock [regsub {^clknet_leaf_\d+_} [net_name [$first findITerm CLK]] {}]
    lassign [$first getLocation] x y
    set best ""
    foreach line $listing_lines {
        lassign [split $line] chain name
        set inst [find_inst [string map {\\ {}} $name]]
        if {![string match "clknet_leaf_*_$clock" [net_name [$inst findITerm CLK]]]} continue
        set reach [distance $inst $x $y]
        if {$best eq "" || $reach < $best_reach} {
            set best [string map {\\ {}} $name]
            set best_reach $reach
            set best_chain $chain
        }
    }
    if {$best eq ""} { error "change: no listed flop on a $clock leaf" }
    if {$clock eq "clk_apb" && $best_chain != 15} { error "change: $best is on chain $best_chain, not on 15" }
    puts [format "change: %s goes in front of %s on chain %s, %.1f um" [join $group ,] $best $best_chain $best_reach]

    set scan_in     [net_name [find_pin $best/SI]]
    set scan_enable [net_name [find_pin $best/SE]]
    foreach flop $group {
        attach $scan_in     $flop/SI
        attach $scan_enable $flop/SE
        set scan_in [net_name [find_pin $flop/QN]]
    }
    attach $scan_in $best/SI
    dict set splices $best $group
}

# Listing
set listing [open $::change_dir/reports/scan_chains.txt w]
set spliced 0
foreach line $listing_lines {
    lassign [split $line] chain name
    set name [string map {\\ {}} $name]
    if {[dict exists $splices $name]} {
        foreach flop [dict get $splices $name] { puts $listing "$chain $flop" }
        incr spliced
    }
    puts $listing $line
}
close $listing
if {$spliced != [dict size $splices]} { error "change: $spliced of [dict size $splices] splice points found in the listing" }

# ----------------------------------------------------------------------------
# Version byte 2
# ----------------------------------------------------------------------------

# Bits 0 and 1 trade ties: each pair's two outputs swap nets, so the cell
# left off the bit keeps the open net.
foreach bit {0 1} {
    set low  [find_pin "u_regs.u_version.g_bit\[$bit\].u_low/L"]
    set high [find_pin "u_regs.u_version.g_bit\[$bit\].u_high/H"]
    set low_net  [$low getNet]
    set high_net [$high getNet]
    reconnect $low  ""
    reconnect $high $low_net
    reconnect $low  $high_net
}
require {u_regs.u_version.g_bit[0].u_low/L}  {u_regs.u_version.version[0]}
require {u_regs.u_version.g_bit[1].u_high/H} {u_regs.u_version.version[1]}
