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
# Netlist rules
# ----------------------------------------------------------------------------

# Base nets are found by the register, port or gate pin that they serve, never
# by the names that placement's repair gave them, since a rebuilt or new base
# renames and rewires repair buffers and inverter pairs.

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc master_of {inst} { return [[$inst getMaster] getName] }
proc is_buffer {inst} { return [regexp {^(BUF|HB)} [master_of $inst]] }
proc is_inverter {inst} { return [string match INV* [master_of $inst]] }

proc pin_net {path} {
    set net [[find_pin $path] getNet]
    if {$net eq "NULL" || $net eq ""} { error "change: $path is open" }
    return $net
}

# A register's true value: the output of the one inverter on its QN.
proc true_value {register} {
    set found {}
    foreach iterm [[pin_net $register/QN] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_inverter $inst]} { lappend found [[$inst findITerm Y] getNet] }
    }
    if {[llength $found] != 1} { error "change: $register/QN drives [llength $found] inverters, not one" }
    return [lindex $found 0]
}

# The gate on a register's D pin. Its product terms are its pin groups
# A1 A2 ..., B1 B2 ... (AO and AND-OR gates).
proc d_gate {register} {
    set driver [driver_of [pin_net $register/D]]
    if {$driver eq ""} { error "change: $register/D has no driver" }
    return [$driver getInst]
}
proc term_of {iterm} {
    regexp {^([A-Z])} [[$iterm getMTerm] getName] -> term
    return $term
}
proc terms_of {gate} {
    set terms {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [term_of $iterm] ni $terms} { lappend terms [term_of $iterm] }
    }
    return $terms
}
proc term_nets {gate term} {
    set nets {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [term_of $iterm] eq $term && [$iterm getNet] ni $nets} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}
proc term_with {gate net} {
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} { return [term_of $iterm] }
    }
    error "change: [$gate getName] does not read [$net getName]"
}
# The other nets of the term that reads a net; exactly COUNT of them.
proc term_partners {gate net count what} {
    set others {}
    foreach n [term_nets $gate [term_with $gate $net]] { if {$n ne $net} { lappend others $n } }
    if {[llength $others] != $count} {
        error "change: $what: [$gate getName] has [llength $others] other nets in the term of [$net getName], not $count"
    }
    return $others
}

# The input port that a net carries through buffers and inverters, or "".
proc source_port {net} {
    for {set step 0} {$step < 32} {incr step} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![is_buffer $inst] && ![is_inverter $inst]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The nets behind an input port's buffers (buffers only, so each carries the
# port's value); the port's own net is left out.
proc buffer_tree {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} { error "change: no port $port" }
    set nets [list [$bterm getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} { lappend nets [[$inst findITerm Y] getNet] }
        }
    }
    return [lrange $nets 1 end]
}

# The net that the logic drives towards an output port, ahead of the port's
# buffers.
proc logic_output {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} { error "change: no port $port" }
    set net [$bterm getNet]
    for {set step 0} {$step < 32} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} { error "change: $port has no driver" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
    error "change: $port is behind more than 32 buffers"
}

proc gate_reach {inst box} {
    lassign [$inst getLocation] x y
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {($dx + $dy) / double($::microns)}]
}

proc name_of {net} { return [string map {\\ {}} [$net getName]] }

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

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
if {[dict size $island_boxes] < 3} { error "change: the base has [dict size $island_boxes] spare islands" }

# Each group of gates takes a whole island near the base register that its
# logic copies, measured from the register's origin to the island's outline.
# The pairs are taken nearest first, each group and each island once, so that
# two groups never share an island and a rebuilt base gives a new choice
# rather than a stale name.
set anchors [dict create \
    apb  {u_regs.irq_enable$_DFFE_PP_} \
    core {u_regs.irq_enable_core$_DFF_P_} \
    page {u_control.converged[1]$_DFFE_PP_}]
set pairs {}
dict for {group register} $anchors {
    set inst [find_inst $register]
    dict for {island edges} $island_boxes {
        lappend pairs [list [gate_reach $inst $edges] $group $island]
    }
}
set chosen {}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair reach group island
    if {[dict exists $chosen $group] || $island in [dict values $chosen]} continue
    dict set chosen $group $island
    puts [format "change: %s gates in %s, %.1f um from %s" $group $island $reach [dict get $anchors $group]]
}
set apb_island  [dict get $chosen apb]
set core_island [dict get $chosen core]
set page_island [dict get $chosen page]

# Every spare cell used must still be idle, its output open.
set used [list \
    ${apb_island}_sdfh_0 ${apb_island}_sdfh_1 ${apb_island}_ao22_0 ${apb_island}_ao22_1 \
    ${apb_island}_inv_0 ${apb_island}_and2_0 ${apb_island}_nor2_1 ${apb_island}_or2_0 \
    ${core_island}_sdfh_0 ${core_island}_inv_0 ${core_island}_inv_1 ${core_island}_and2_0 \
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

# APB side. The new bit copies CTRL.IRQ_ENABLE (bit 8): its register's D gate
# is value & hold | apb_pwdata[8] & CTRL write, and the configuration word's
# bit 5 is load & irq_enable | cfg_word[5] & ~load.
set irq_enable  {u_regs.irq_enable$_DFFE_PP_}
set word_5      {u_regs.cfg_word[5]$_DFFE_PP_}
set enable_gate [d_gate $irq_enable]
set enable_q    [true_value $irq_enable]
if {[llength [terms_of $enable_gate]] != 2} { error "change: [$enable_gate getName] is not a two-term gate" }
set ctrl_hold   [lindex [term_partners $enable_gate $enable_q 1 "CTRL hold"] 0]
set ctrl_write  ""
foreach term [terms_of $enable_gate] {
    if {$term eq [term_with $enable_gate $enable_q]} continue
    foreach net [term_nets $enable_gate $term] {
        if {[source_port $net] eq "apb_pwdata\[8\]"} continue
        lappend ctrl_write $net
    }
    if {[llength $ctrl_write] != 1 || [llength [term_nets $enable_gate $term]] != 2} {
        error "change: the write term of [$enable_gate getName] is not apb_pwdata\[8\] and one strobe"
    }
}
set ctrl_write [lindex $ctrl_write 0]
set word_load  [lindex [term_partners [d_gate $word_5] $enable_q 1 "word load"] 0]

# The read data: the one other gate that reads irq_enable is bit 8's, and its
# term with irq_enable holds the CTRL select.
set read_gates {}
foreach iterm [$enable_q getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || $gate in $read_gates} continue
    if {$gate eq $enable_gate || $gate eq [d_gate $word_5]} continue
    lappend read_gates $gate
}
if {[llength $read_gates] != 1} { error "change: irq_enable is read by [llength $read_gates] other gates, not one" }
set read_gate [lindex $read_gates 0]
set read_port {apb_prdata[8]}
if {[[$read_gate findITerm Y] getNet] ne [logic_output $read_port]} {
    error "change: [$read_gate getName] does not drive $read_port"
}
set select_ctrl [lindex [term_partners $read_gate $enable_q 1 "CTRL select"] 0]
set read_data_9 [logic_output {apb_prdata[9]}]

# apb_pwdata[9]: the net of its buffer tree whose driver is nearest the island.
set best ""
foreach net [buffer_tree {apb_pwdata[9]}] {
    set reach [gate_reach [[driver_of $net] getInst] [dict get $island_boxes $apb_island]]
    if {$best eq "" || $reach < $best_reach} { set best $net; set best_reach $reach }
}
if {$best eq ""} { error "change: apb_pwdata\[9\] has no buffered net" }
set pwdata_9 $best

# Core side. The core copy follows irq_enable_core: its D gate is
# capture & cfg_word[5] | value & hold, the capture being two nets.
set enable_core [d_gate {u_regs.irq_enable_core$_DFF_P_}]
set core_load   [term_partners $enable_core [true_value $word_5] 2 "capture"]
set core_hold   [lindex [term_partners $enable_core [true_value {u_regs.irq_enable_core$_DFF_P_}] 1 "core hold"] 0]

foreach {what net} [list "CTRL hold" $ctrl_hold "CTRL write" $ctrl_write "word load" $word_load \
                        "CTRL select" $select_ctrl "read data bit 9" $read_data_9 "apb_pwdata\[9\]" $pwdata_9 \
                        "capture" [lindex $core_load 0] "capture" [lindex $core_load 1] "core hold" $core_hold] {
    puts "change: $what is [name_of $net]"
}

# Page side: the nets of the phase decode and each page's flipped flag, whose
# cells synthesis named.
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
set apb_leaf [net_name [find_pin "$irq_enable/CLK"]]
if {![string match clknet_leaf_*_clk_apb $apb_leaf]} {
    error "change: u_regs.irq_enable is clocked by $apb_leaf, not by a clk_apb leaf"
}

# ----------------------------------------------------------------------------
# CTRL.FULL_ITER, APB register
# ----------------------------------------------------------------------------

# The spare flops have QN alone, so a register's true value comes from an
# inverter.

# full_iter in APB island sdfh_0, on the clk_apb leaf of u_regs.irq_enable
attach $apb_leaf      ${apb_island}_sdfh_0/CLK
attach full_iter_n    ${apb_island}_sdfh_0/QN

# inv_0: full_iter
attach full_iter      ${apb_island}_inv_0/Y
attach full_iter_n    ${apb_island}_inv_0/A

# ao22_0: D = full_iter & hold | apb_pwdata[9] & write, as bit 8
attach full_iter_next         ${apb_island}_ao22_0/Y ${apb_island}_sdfh_0/D
attach [name_of $ctrl_hold]   ${apb_island}_ao22_0/A1
attach full_iter              ${apb_island}_ao22_0/A2
attach [name_of $pwdata_9]    ${apb_island}_ao22_0/B1
attach [name_of $ctrl_write]  ${apb_island}_ao22_0/B2

# and2_0, or2_0: read data bit 9 |= select_ctrl & full_iter; the loads of
# the read data net move to the OR.
set read_loads {}
foreach iterm [$read_data_9 getITerms] {
    if {[$iterm isInputSignal]} { lappend read_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}
attach full_iter_read         ${apb_island}_and2_0/Y
attach [name_of $select_ctrl] ${apb_island}_and2_0/A
attach full_iter              ${apb_island}_and2_0/B
attach read_data_9            ${apb_island}_or2_0/Y {*}$read_loads
attach [name_of $read_data_9] ${apb_island}_or2_0/A
attach full_iter_read         ${apb_island}_or2_0/B

# ----------------------------------------------------------------------------
# Held word, bit 7
# ----------------------------------------------------------------------------

# cfg_word[7] in APB island sdfh_1, same leaf
attach $apb_leaf        ${apb_island}_sdfh_1/CLK
attach full_iter_word_n ${apb_island}_sdfh_1/QN

# nor2_1: hold = cfg_word[7] & ~load
attach full_iter_word_hold   ${apb_island}_nor2_1/Y
attach full_iter_word_n      ${apb_island}_nor2_1/A
attach [name_of $word_load]  ${apb_island}_nor2_1/B

# ao22_1: D = load & full_iter | hold
attach full_iter_word_next   ${apb_island}_ao22_1/Y ${apb_island}_sdfh_1/D
attach [name_of $word_load]  ${apb_island}_ao22_1/A1
attach full_iter             ${apb_island}_ao22_1/A2
attach full_iter_word_hold   ${apb_island}_ao22_1/B1 ${apb_island}_ao22_1/B2

# ----------------------------------------------------------------------------
# Core copy
# ----------------------------------------------------------------------------

# full_iter_core in core island sdfh_0, on its clk_core leaf
attach full_iter_core_n ${core_island}_sdfh_0/QN

# inv_0: cfg_word[7]; inv_1: full_iter_core
attach full_iter_word   ${core_island}_inv_0/Y
attach full_iter_word_n ${core_island}_inv_0/A
attach full_iter_core   ${core_island}_inv_1/Y
attach full_iter_core_n ${core_island}_inv_1/A

# and2_0: capture, the two nets of irq_enable_core's capture term
attach full_iter_core_load               ${core_island}_and2_0/Y
attach [name_of [lindex $core_load 0]]   ${core_island}_and2_0/A
attach [name_of [lindex $core_load 1]]   ${core_island}_and2_0/B

# ao22_0: D = capture & cfg_word[7] | full_iter_core & hold, as irq_enable_core
attach full_iter_core_next    ${core_island}_ao22_0/Y ${core_island}_sdfh_0/D
attach full_iter_core_load    ${core_island}_ao22_0/A1
attach full_iter_word         ${core_island}_ao22_0/A2
attach [name_of $core_hold]   ${core_island}_ao22_0/B1
attach full_iter_core         ${core_island}_ao22_0/B2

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
