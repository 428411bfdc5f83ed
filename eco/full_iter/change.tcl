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

proc named_cell {name master} {
    set inst [find_inst $name]
    if {[master_of $inst] ne $master} { error "change: $name is [master_of $inst], not $master" }
    return $inst
}

proc on_net {path net what} {
    set found [pin_net $path]
    if {$found ne $net} { error "change: $path is on [name_of $found], not on $what" }
}

proc input_nets {gate} {
    set nets {}
    foreach iterm [$gate getITerms] { if {[$iterm isInputSignal]} { lappend nets [$iterm getNet] } }
    return $nets
}

# The literals of an AND tree: a register's QN reads as ~name, the inverter
# on a register's QN as name, and any other driver as ?name.
proc and_literals {net {depth 0}} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [list "?[name_of $net]"] }
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$driver getMTerm] getName] eq "QN"} { return [list "~$name"] }
    if {[is_inverter $inst]} {
        set input [driver_of [[$inst findITerm A] getNet]]
        if {$input ne "" && [[$input getMTerm] getName] eq "QN"} {
            return [list [string map {\\ {}} [[$input getInst] getName]]]
        }
    }
    if {$depth < 3 && [regexp {^AND[2-4]x} [master_of $inst]]} {
        set literals {}
        foreach input [input_nets $inst] { lappend literals {*}[and_literals $input [expr {$depth + 1}]] }
        return $literals
    }
    return [list "?$name"]
}

# The output ports and the registers or macros that a net reaches through
# logic, within 12 gates.
proc served_by {net} {
    set found {}
    set seen [list $net]
    set front [list $net]
    for {set level 0} {$level < 12 && [llength $front]} {incr level} {
        set next {}
        foreach current $front {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    lappend found [string map {\\ {}} [$inst getName]]
                    continue
                }
                foreach output [$inst getITerms] {
                    set out [$output getNet]
                    if {![$output isOutputSignal] || $out eq "NULL" || $out eq "" || $out in $seen} continue
                    lappend seen $out
                    lappend next $out
                }
            }
        }
        set front $next
    }
    if {[llength $front]} { error "change: [name_of $net] reaches further than 12 gates" }
    return [lsort -unique $found]
}

# Whether a net reaches another through at most LEVELS gates
proc reaches {net target levels} {
    set front [list $net]
    for {set level 0} {$level <= $levels} {incr level} {
        if {$target in $front} { return 1 }
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ni {NULL {}}} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    return 0
}

proc load_count {net} {
    if {$net eq "NULL" || $net eq ""} { return 0 }
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

# Version bit b of the ID read comes from the tie of its pair that drives a
# net read on the way to apb_prdata[b] alone; the other tie's output drives
# no load.
proc version_bit {bit value} {
    set high [find_pin "u_regs.u_version.g_bit\[$bit\].u_high/H"]
    set low  [find_pin "u_regs.u_version.g_bit\[$bit\].u_low/L"]
    lassign [expr {$value ? [list $high $low] : [list $low $high]}] tie idle
    set tie_name [string map {\\ {}} [[$tie getInst] getName]]
    if {[$tie getNet] eq "NULL" || [$tie getNet] eq ""} { error "change: $tie_name drives nothing, not version bit $bit" }
    set served [served_by [$tie getNet]]
    if {$served ne [list "apb_prdata\[$bit\]"]} {
        error "change: $tie_name serves [join $served {, }], not apb_prdata\[$bit\] alone"
    }
    if {[load_count [$idle getNet]]} {
        error "change: [string map {\\ {}} [[$idle getInst] getName]] drives [load_count [$idle getNet]] loads, not none"
    }
}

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

# Every spare cell used must still be idle, its output open. The stage's
# report lists spare_use with each cell's function.
set spare_use [dict create \
    ${apb_island}_sdfh_0   "u_regs.full_iter, CTRL.FULL_ITER" \
    ${apb_island}_inv_0    "full_iter" \
    ${apb_island}_ao22_0   "D of full_iter, full_iter & hold | apb_pwdata\[9\] & write" \
    ${apb_island}_and2_0   "CTRL select & full_iter" \
    ${apb_island}_or2_0    "read data bit 9" \
    ${apb_island}_sdfh_1   "u_regs.cfg_word\[7\]" \
    ${apb_island}_nor2_1   "hold of cfg_word\[7\], cfg_word\[7\] & ~load" \
    ${apb_island}_ao22_1   "D of cfg_word\[7\], load & full_iter | hold" \
    ${core_island}_sdfh_0  "u_regs.full_iter_core" \
    ${core_island}_inv_0   "cfg_word\[7\]" \
    ${core_island}_inv_1   "full_iter_core" \
    ${core_island}_and2_0  "capture of the configuration word" \
    ${core_island}_ao22_0  "D of full_iter_core, capture & cfg_word\[7\] | full_iter_core & hold" \
    ${page_island}_sdfh_0  "u_control.full_run" \
    ${page_island}_nor2_0  "hold of full_run, full_run & ~take" \
    ${page_island}_nor2_1  "load of full_run, take & full_iter_core" \
    ${page_island}_or2_0   "load | hold" \
    ${page_island}_nand2_0 "~(reset_n & (load | hold))" \
    ${page_island}_inv_0   "D of full_run, cleared in the core reset" \
    ${page_island}_and2_0  "page 0, ~flipped & ~full_run" \
    ${page_island}_and2_1  "page 1, ~flipped & ~full_run" \
    ${page_island}_ao22_0  "page 2, ~flipped & ~full_run (B on the tie)" \
    ${page_island}_ao22_1  "page 3, ~flipped & ~full_run (B on the tie)"]
foreach cell [dict keys $spare_use] {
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

# ----------------------------------------------------------------------------
# Cells that synthesis named
# ----------------------------------------------------------------------------

# The page side and the version ties are found by the names that synthesis
# gave their cells. These names are fixed on this base, whose digest holds
# every instance's name and master. Each cell is still checked for its
# master and, on every pin that the script uses, for the register, gate or
# port that the pin serves, so that a stale name stops the script here,
# before any edit.

# Phase decode: _117347_ is phase == PHASE_TAKE (3'd1), _117348_ its inverse.
named_cell _117347_ AND2x2_ASAP7_75t_L
named_cell _117348_ INVx1_ASAP7_75t_L
set take [pin_net _117347_/Y]
set take_literals [lsort [and_literals $take]]
set take_expected [lsort {u_control.phase[0]$_DFFE_PP_ ~u_control.phase[1]$_DFFE_PP_ ~u_control.phase[2]$_DFFE_PP_}]
if {$take_literals ne $take_expected} {
    error "change: _117347_/Y is [join $take_literals { & }], not phase == PHASE_TAKE"
}
on_net _117348_/A $take "the PHASE_TAKE decode"
set not_take [pin_net _117348_/Y]

# Each page's converged_now is an AO221 of ~parity_bad & ~flipped,
# ~parity_bad & checking and converged, read by the D gate of converged
# directly or through one more gate.
set checking_q [true_value {u_control.checking$_DFFE_PP_}]
set page_cells {_082391_ _108301_ _114587_ _114588_}
set flip_nets {}
foreach page {0 1 2 3} cell $page_cells {
    named_cell $cell AO221x1_ASAP7_75t_L
    set flipped   "u_control.flipped\[$page\]\$_DFF_P_"
    set parity    "u_control.parity_bad\[$page\]\$_DFF_P_"
    set converged "u_control.converged\[$page\]\$_DFFE_PP_"
    named_cell $flipped SDFHx1_ASAP7_75t_L
    on_net $cell/A1 [pin_net $parity/QN]  "~parity_bad\[$page\]"
    on_net $cell/A2 [pin_net $flipped/QN] "~flipped\[$page\]"
    on_net $cell/B1 [pin_net $parity/QN]  "~parity_bad\[$page\]"
    on_net $cell/B2 $checking_q           "checking"
    on_net $cell/C  [true_value $converged] "converged\[$page\]"
    if {![reaches [pin_net $cell/Y] [pin_net $converged/D] 2]} {
        error "change: $cell/Y does not reach the D pin of converged\[$page\]"
    }
    lappend flip_nets [pin_net $flipped/QN]
}

# Version ties: the byte reads 1, bit 0 from its TIEHI and bit 1 from its
# TIELO.
foreach bit {0 1} {
    named_cell "u_regs.u_version.g_bit\[$bit\].u_high" TIEHIx1_ASAP7_75t_L
    named_cell "u_regs.u_version.g_bit\[$bit\].u_low"  TIELOx1_ASAP7_75t_L
}
version_bit 0 1
version_bit 1 0

# ----------------------------------------------------------------------------
# Core reset of decode_control
# ----------------------------------------------------------------------------

# full_run is cleared in the core reset and loaded at PHASE_TAKE, as
# u_control.decoded is, so it takes the reset net that decoded's D gate
# reads. The net must belong to the core reset synchroniser's tree, which
# starts at its scan bypass (the one gate that reads the true value of
# u_core_reset.released and the port rst_core_n) and runs through buffers
# and inverters, and it must carry the reset low while asserted.
set released_q [true_value {u_core_reset.released$_DFFE_PP_}]
set bypass {}
foreach iterm [$released_q getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach net [input_nets [$iterm getInst]] {
        if {[source_port $net] eq "rst_core_n"} { lappend bypass [$iterm getInst] }
    }
}
set bypass [lsort -unique $bypass]
if {[llength $bypass] != 1} {
    error "change: [llength $bypass] gates read both u_core_reset.released and rst_core_n, not one"
}
set bypass [lindex $bypass 0]
if {![regexp {^(AO|OA|AND|OR)[0-9]+x} [master_of $bypass]]} {
    error "change: the reset bypass [$bypass getName] is [master_of $bypass], not a non-inverting gate"
}

# Each net of the tree holds 1 where it carries reset_n, 0 where its inverse.
set reset_tree [dict create [[$bypass findITerm Y] getNet] 1]
set queue [dict keys $reset_tree]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || !([is_buffer $inst] || [is_inverter $inst])} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || $out eq "" || [dict exists $reset_tree $out]} continue
        dict set reset_tree $out [expr {[dict get $reset_tree $net] ^ [is_inverter $inst]}]
        lappend queue $out
    }
}

set decoded_gate [d_gate {u_control.decoded$_DFFE_PP_}]
set reset_nets {}
foreach net [input_nets $decoded_gate] {
    if {[dict exists $reset_tree $net] && $net ni $reset_nets} { lappend reset_nets $net }
}
if {[llength $reset_nets] != 1} {
    error "change: [$decoded_gate getName] reads [llength $reset_nets] nets of the core reset tree, not one"
}
set reset_n [lindex $reset_nets 0]
if {![dict get $reset_tree $reset_n]} { error "change: [name_of $reset_n] is the core reset inverted, not reset_n" }
puts [format "change: core reset of decode_control is %s, %d nets in the tree, its driver %.1f um from %s" \
    [name_of $reset_n] [dict size $reset_tree] \
    [gate_reach [[driver_of $reset_n] getInst] [dict get $island_boxes $page_island]] $page_island]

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

# The net that carries each new register's value takes the register's RTL
# name, because the spare flops keep their island names and the comparison
# of the layout with the RTL pairs them by that net.

# full_iter in APB island sdfh_0, on the clk_apb leaf of u_regs.irq_enable
attach $apb_leaf      ${apb_island}_sdfh_0/CLK
attach u_regs.full_iter_n  ${apb_island}_sdfh_0/QN

# inv_0: full_iter
attach u_regs.full_iter    ${apb_island}_inv_0/Y
attach u_regs.full_iter_n  ${apb_island}_inv_0/A

# ao22_0: D = full_iter & hold | apb_pwdata[9] & write, as bit 8
attach full_iter_next         ${apb_island}_ao22_0/Y ${apb_island}_sdfh_0/D
attach [name_of $ctrl_hold]   ${apb_island}_ao22_0/A1
attach u_regs.full_iter      ${apb_island}_ao22_0/A2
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
attach u_regs.full_iter      ${apb_island}_and2_0/B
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
attach u_regs.full_iter     ${apb_island}_ao22_1/A2
attach full_iter_word_hold   ${apb_island}_ao22_1/B1 ${apb_island}_ao22_1/B2

# ----------------------------------------------------------------------------
# Core copy
# ----------------------------------------------------------------------------

# full_iter_core in core island sdfh_0, on its clk_core leaf
attach full_iter_core_n ${core_island}_sdfh_0/QN

# inv_0: cfg_word[7]; inv_1: full_iter_core
attach {u_regs.cfg_word\[7\]} ${core_island}_inv_0/Y
attach full_iter_word_n ${core_island}_inv_0/A
attach full_iter        ${core_island}_inv_1/Y
attach full_iter_core_n ${core_island}_inv_1/A

# and2_0: capture, the two nets of irq_enable_core's capture term
attach full_iter_core_load               ${core_island}_and2_0/Y
attach [name_of [lindex $core_load 0]]   ${core_island}_and2_0/A
attach [name_of [lindex $core_load 1]]   ${core_island}_and2_0/B

# ao22_0: D = capture & cfg_word[7] | full_iter_core & hold, as irq_enable_core
attach full_iter_core_next    ${core_island}_ao22_0/Y ${core_island}_sdfh_0/D
attach full_iter_core_load    ${core_island}_ao22_0/A1
attach {u_regs.cfg_word\[7\]} ${core_island}_ao22_0/A2
attach [name_of $core_hold]   ${core_island}_ao22_0/B1
attach full_iter              ${core_island}_ao22_0/B2

# ----------------------------------------------------------------------------
# Sample at decode start
# ----------------------------------------------------------------------------

# full_run in page island sdfh_0, on its clk_core leaf
attach full_run_n ${page_island}_sdfh_0/QN

# nor2_0: hold = full_run & ~take
attach full_run_hold        ${page_island}_nor2_0/Y
attach full_run_n           ${page_island}_nor2_0/A
attach [name_of $take]      ${page_island}_nor2_0/B

# nor2_1: load = take & full_iter_core
attach full_run_load        ${page_island}_nor2_1/Y
attach [name_of $not_take]  ${page_island}_nor2_1/A
attach full_iter_core_n     ${page_island}_nor2_1/B

# or2_0: load | hold
attach full_run_data        ${page_island}_or2_0/Y
attach full_run_load        ${page_island}_or2_0/A
attach full_run_hold        ${page_island}_or2_0/B

# nand2_0, inv_0: D = reset_n & (load | hold), so that the core reset clears
# full_run as it clears decoded
attach full_run_next_n      ${page_island}_nand2_0/Y ${page_island}_inv_0/A
attach full_run_data        ${page_island}_nand2_0/A
attach [name_of $reset_n]   ${page_island}_nand2_0/B
attach full_run_next        ${page_island}_inv_0/Y ${page_island}_sdfh_0/D

# ----------------------------------------------------------------------------
# Converged flags
# ----------------------------------------------------------------------------

# The ~flipped input of each page's converged_now AO221 is gated with
# ~full_run, which gives converged | ~parity_bad & (~flipped & ~full_run |
# checking). The AO22s serve as AND gates with B1 and B2 left on the tie.

# page island and2_0, and2_1, ao22_0, ao22_1: ~flipped[p] & ~full_run
set page_gates [list ${page_island}_and2_0 ${page_island}_and2_1 \
                    ${page_island}_ao22_0 ${page_island}_ao22_1]
foreach page {0 1 2 3} gate $page_gates cell $page_cells flip $flip_nets {
    if {[string match *and2* $gate]} {
        attach [name_of $flip] $gate/A
        attach full_run_n      $gate/B
    } else {
        attach [name_of $flip] $gate/A1
        attach full_run_n      $gate/A2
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
version_bit 0 0
version_bit 1 1
