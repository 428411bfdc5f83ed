# ============================================================================
# scan_swap.tcl : every flop to its scan twin, enable tied
# ============================================================================

# The tool's scan insertion crashes on this kit, so the flops are swapped
# here. A DFFHQNxN becomes the SDFHxN of the same flavour. The scan data pins
# stay open until the chains are stitched after the first placement.
set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_port [$block findBTerm scan_en]
set scan_net  [$scan_port getNet]
if {$scan_net eq "NULL" || $scan_net eq ""} {
    set scan_net [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_net
}
set swapped   0

foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} $old -> edge drive flavour]} continue
    set new [$db findMaster SDF${edge}${drive}_ASAP7_75t_${flavour}]
    if {$new eq "NULL" || $new eq ""} { error "scan swap: no scan twin for $old" }

    set name   [$inst getName]
    set nets   {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $new $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_net
    if {$status ne "NONE"} {
        $scan setLocation {*}$origin
        $scan setPlacementStatus $status
    }
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"
