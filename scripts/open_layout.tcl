# ============================================================================
# open_layout.tcl : final layout, corners and verdict for layout checks
# ============================================================================

set design  $env(DESIGN)
set layout  $env(LAYOUT_DIR)
set report  $env(REPORT)
set lines   {}
set misses  {}
source flow/$design/setup.tcl

if {[info exists env(THREADS)]} { set_thread_count $env(THREADS) }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc note {text} {
    puts $text
    lappend ::lines $text
}

proc judge {ok text} {
    note [format "%-5s %s" [expr {$ok ? "ok" : "miss"}] $text]
    if {!$ok} { lappend ::misses $text }
}

# The report ends in PASS only when the check ran to its end without a miss.
proc finish {body} {
    if {[catch {uplevel #0 $body} message]} {
        note "cannot run: [lindex [split $message \n] 0]"
        lappend ::misses $message
    }
    set verdict [expr {[llength $::misses] ? "FAIL" : "PASS"}]
    set channel [open $::report w]
    puts $channel [join [concat $::lines $verdict] \n]
    close $channel
    puts $verdict
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Layout and libraries
# ----------------------------------------------------------------------------

proc need_file {path} {
    if {![file readable $path]} { error "missing $path" }
    return $path
}

# A buffer with the name of a net makes the timer's SPEF reader take the
# net's nodes for pins of the buffer and drop them. The flow names its buffers
# apart from their nets, and any layout that does not is renamed here before
# any parasitics are written or read.
proc read_layout {} {
    read_lef [need_file $::tech_lef]
    foreach lef $::cell_lefs { read_lef [need_file $lef] }
    read_def [need_file $::layout/final.def]
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no design in $::layout/final.def" }
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] eq "NULL"} continue
        $inst rename ${name}_buffer
        incr renamed
    }
    return $renamed
}

# The typical libraries carry the slow ones' names with TT for SS. The
# macros have one typical view, which every corner reads.
proc corner_libraries {corner} {
    if {$corner eq "typical"} {
        return [lmap lib [dict get $::corner_libs slow] { string map {_SS_ _TT_} $lib }]
    }
    dict get $::corner_libs $corner
}

proc read_corner {corner} {
    foreach lib [corner_libraries $corner] { read_liberty [need_file $lib] }
}

# The layout is extracted afresh with the platform's one set of RC rules,
# which serves every corner. The first session writes the SPEF with a note
# of the DEF that it came from, and later ones read it while that holds.
proc read_parasitics {} {
    set spef $::env(CHECK_SPEF)
    set def  [file normalize [need_file $::layout/final.def]]
    set source [list $def [file mtime $def] [file size $def]]
    set known ""
    if {[file exists $spef.source]} {
        set channel [open $spef.source]
        set known [string trim [read $channel]]
        close $channel
    }
    if {![file exists $spef] || $known ne $source} {
        file mkdir [file dirname $spef]
        extract_parasitics -ext_model_file [need_file $::platform/rcx_patterns.rules]
        write_spef $spef.[pid]
        file rename -force $spef.[pid] $spef
        set channel [open $spef.source w]
        puts $channel $source
        close $channel
    }
    read_spef $spef
}

# Drivers whose nets the SPEF left wholly or partly without parasitics
proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set drivers {}
    foreach line [split $text \n] {
        if {[regexp {^ (\S+)$} $line -> pin]} { lappend drivers $pin }
    }
    return $drivers
}
