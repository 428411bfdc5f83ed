# ============================================================================
# check_views.tcl : hand-off abstract and timing models read back
# ============================================================================

set failures 0
proc fail {text} { incr ::failures; puts "FAIL $text" }
proc pass {text} { puts "ok   $text" }

set design $env(DESIGN)
set views  $env(VIEWS_DIR)
source flow/$design/setup.tcl

# ----------------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------------

# The port declarations stand at the head of the flat netlist, before the
# first wire.
set directions {}
set buses {}
set channel [open $views/$design.v]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} continue
    lappend buses [list $name $direction $msb $lsb]
    if {$msb eq ""} {
        dict set directions $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set directions "$name\[$bit\]" $direction
    }
}
close $channel
if {![dict size $directions]} { error "no ports found in $views/$design.v" }
puts "info netlist has [dict size $directions] port bits in [llength $buses] ports"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} { error "$views/$design.lef has no macro $design" }
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
puts [format "info abstract %s is %.3f x %.3f um with %d pins" $design \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength [$master getMTerms]]]

# Signal pins
set before $failures
set sides {west 0 east 0 south 0 north 0}
set edges {}
foreach {name direction} $directions {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || $mterm eq ""} {
        fail "port $name has no pin in the abstract"
        continue
    }
    if {[string tolower [$mterm getIoType]] ne $direction} {
        fail "pin $name is [$mterm getIoType] in the abstract and $direction in the netlist"
    }
    set edge ""
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $pin_layer} {
                fail "pin $name has a shape on [[$box getTechLayer] getName], not $pin_layer"
            }
            if {[$box xMin] == 0}          { set edge west }
            if {[$box xMax] == $width}     { set edge east }
            if {[$box yMin] == 0}          { set edge south }
            if {[$box yMax] == $height}    { set edge north }
        }
    }
    if {$edge eq ""} {
        fail "pin $name does not reach the outline"
    } else {
        dict incr sides $edge
        dict lappend edges [regsub {\[\d+\]$} $name ""] $edge
    }
}
foreach bus $buses {
    lassign $bus name direction msb lsb
    if {![dict exists $edges $name]} continue
    set bits [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    puts [format "info pin %-12s %3d bits  %-6s %s" $name $bits $direction [lsort -unique [dict get $edges $name]]]
}
puts "info signal pins by edge: $sides"

# Supply pins
foreach {type net} $supply_nets {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || $mterm eq ""} {
        fail "supply $net has no pin in the abstract"
        continue
    }
    if {[$mterm getSigType] ne $type} {
        fail "supply pin $net is [$mterm getSigType], not $type"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $supply_layer} { incr shapes }
        }
    }
    if {$shapes} {
        pass "supply pin $net ($type) has $shapes shapes on $supply_layer"
    } else {
        fail "supply pin $net has no shape on $supply_layer"
    }
}

foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![dict exists $directions $name] && $name ni [dict values $supply_nets]} {
        fail "abstract pin $name is no port of the netlist"
    }
}
if {$failures == $before} { pass "abstract has a pin for each of the [dict size $directions] port bits, and no other" }

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
    set library ${design}_$corner
    read_liberty -corner $corner $views/$library.lib
    set cell [get_lib_cells -quiet $library/$design]
    if {![llength $cell]} {
        fail "$library.lib has no cell $design"
        continue
    }
    set before $failures
    set bits 0
    foreach pin [get_lib_pins $library/$design/*] {
        if {[$pin is_bus]} continue
        incr bits
        set name [get_name $pin]
        if {![dict exists $directions $name]} {
            fail "$library.lib has pin $name, which is no port of the netlist"
        } elseif {[get_property $pin direction] ne [dict get $directions $name]} {
            fail "pin $name is [get_property $pin direction] in $library.lib"
        }
    }
    if {$bits != [dict size $directions]} {
        fail "$library.lib has $bits pins for [dict size $directions] port bits"
    } elseif {$failures == $before} {
        pass "$library.lib has a pin for each port bit, with its direction"
    }
}

# The model is placed alone in a wrapper with zero port delays and the port
# load of the specification, so that each slack reads back as one arc of the
# model. The clocks are propagated, because with ideal clocks the timer takes
# the model's own clock tree off every arc. The arcs do not depend on the
# period.
set wrapper [file tempfile wrapper_file .v]
puts $wrapper "module views_top ([join [lmap bus $buses {lindex $bus 0}] {, }]);"
foreach bus $buses {
    lassign $bus name direction msb lsb
    puts $wrapper [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $wrapper "  $design u_block ([join [lmap bus $buses {format {.%s(%s)} [lindex $bus 0] [lindex $bus 0]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design views_top
file delete $wrapper_file

set period    10000
set port_load 4
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_apb  -period $period [get_ports clk_apb]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk_core -group clk_apb
set_input_delay  0 -clock clk_core [all_inputs -no_clocks]
set_input_delay  0 -clock clk_apb -add_delay [all_inputs -no_clocks]
set_output_delay 0 -clock clk_core [all_outputs]
set_output_delay 0 -clock clk_apb -add_delay [all_outputs]
set_load $port_load [all_outputs]

# Setup and hold of an input, and the late and early arrival at an output,
# in ps from the clock edge at the port; empty where the model has no arc.
proc arc {corner delay args} {
    set ends [find_timing_paths {*}$args -corner $corner -path_delay $delay -unique_paths_to_endpoint]
    if {![llength $ends]} { return "" }
    set path   [lindex $ends 0]
    set slack  [get_property $path slack]
    set period [get_property [get_property $path endpoint_clock] period]
    set output [[get_property $path endpoint] is_top_level_port]
    if {$delay eq "max"} {
        # setup: the period less the required time; output: its arrival
        return [expr {$period - $slack}]
    }
    # hold: the required time; output: its arrival
    return [expr {$output ? $slack : -$slack}]
}

set arcs {
    "clk_core to res_tdata[0], late"   max {-to {res_tdata[0]}}
    "clk_core to res_tdata[0], early"  min {-to {res_tdata[0]}}
    "clk_core to irq, late"            max {-to irq}
    "bin_tdata[0] setup"               max {-to {u_block/bin_tdata[0]}}
    "bin_tdata[0] hold"                min {-to {u_block/bin_tdata[0]}}
    "res_tready setup"                 max {-to {u_block/res_tready}}
    "res_tready hold"                  min {-to {u_block/res_tready}}
    "apb_pwdata[0] setup"              max {-to {u_block/apb_pwdata[0]}}
    "apb_pwdata[0] hold"               min {-to {u_block/apb_pwdata[0]}}
    "clk_apb to apb_prdata[0], late"   max {-from u_block/clk_apb -to {apb_prdata[0]}}
    "apb_paddr[2] to apb_prdata[0]"    max {-from {apb_paddr[2]} -to {apb_prdata[0]}}
    "clk_apb to apb_pready, late"      max {-to apb_pready}
}
puts ""
puts [format "%-36s %10s %10s" "arc (ps)" SS FF]
foreach {label delay selection} $arcs {
    set args {}
    foreach {option name} $selection {
        set object [get_pins -quiet $name]
        if {![llength $object]} { set object [get_ports -quiet $name] }
        lappend args $option $object
    }
    set values [lmap corner $corners { arc $corner $delay {*}$args }]
    puts [format "%-36s %10s %10s" $label {*}[lmap value $values {
        expr {$value eq "" ? "none" : [format %.1f $value]}
    }]]
    if {"" in $values} { fail "no arc for $label" }
}
puts ""

# Every clocked output must be faster at FF than at SS, late and early.
set before $failures
set compared 0
foreach port [get_ports -quiet [dict keys [dict filter $directions value output]]] {
    foreach delay {max min} {
        lassign [lmap corner $corners { arc $corner $delay -to $port }] slow fast
        if {$slow eq "" && $fast eq ""} continue
        if {$slow eq "" || $fast eq ""} {
            fail "[get_name $port] has a $delay arrival at one corner only"
            continue
        }
        incr compared
        if {$fast >= $slow} {
            fail [format "%s %s arrival is %.1f ps at FF against %.1f at SS" [get_name $port] $delay $fast $slow]
        }
    }
}
if {!$compared} {
    fail "no output arrival compared between the corners"
} elseif {$failures == $before} {
    pass "each of $compared output arrivals is earlier at FF than at SS"
}

puts [expr {$failures ? "FAIL" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
