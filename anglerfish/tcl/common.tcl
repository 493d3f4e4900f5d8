# ----------------------------------------------------------------------------
# common.tcl : JSON writing and timer helpers shared by sessions
# ----------------------------------------------------------------------------

namespace eval ::anglerfish {
    namespace export jstr jnum jobj jarr jstrs
}

# ------------------------------------------------------------------ JSON -----

proc ::anglerfish::jstr {text} {
    set escaped [string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]
    return "\"$escaped\""
}

proc ::anglerfish::jnum {value} {
    if {![string is double -strict $value]} { error "not a number: $value" }
    return [format %.4f $value]
}

# A Tcl dict of already encoded values
proc ::anglerfish::jobj {pairs} {
    set fields {}
    dict for {key value} $pairs { lappend fields "[jstr $key]: $value" }
    return "\{[join $fields {, }]\}"
}

proc ::anglerfish::jarr {items} {
    return "\[[join $items {, }]\]"
}

proc ::anglerfish::jstrs {items} {
    return [jarr [lmap item $items { jstr $item }]]
}

proc ::anglerfish::write_json {path text} {
    set stream [open $path.part w]
    puts $stream $text
    close $stream
    file rename -force $path.part $path
}

# ------------------------------------------------------------ libraries -----

proc ::anglerfish::read_libraries {files} {
    foreach file $files { read_liberty $file }
    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
        error "the first Liberty sets a time unit of [sta::unit_scale time] s, not 1 ps"
    }
}

# Every leaf instance with a signal pin must have a Liberty model, or its
# arcs are silently lost. Fillers, decaps and taps have supply pins only.
proc ::anglerfish::check_linked {} {
    set missing {}
    foreach inst [get_cells -hierarchical *] {
        if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} continue
        set pins [$inst pin_iterator]
        set signal 0
        while {[$pins has_next]} {
            if {![[$pins next] is_pwr_gnd]} { set signal 1 }
        }
        $pins finish
        if {$signal} { dict set missing [get_name [sta::Instance_cell $inst]] 1 }
    }
    if {[dict size $missing]} {
        error "cells without a Liberty model: [lsort [dict keys $missing]]"
    }
}

proc ::anglerfish::ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc ::anglerfish::pin {name} {
    return [sta::get_port_pin_error pin $name]
}

proc ::anglerfish::vertex {pin} {
    return [lindex [$pin vertices] 0]
}

# --------------------------------------------------------- clock arrival -----

# {clock {min seconds max seconds}} of the edge (rise or fall) of every clock
# that reaches the pin, counted from that clock's own edge. Generated-clock
# source searches leave tags of their own at the divider and are skipped.
proc ::anglerfish::clock_arrivals {pin edge} {
    set found {}
    set vertex [vertex $pin]
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
                continue
            }
            set clock [sta::find_clock $name]
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[$path arrival] - [$clock time $source_edge]}]
            if {[dict exists $found $name $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $name $side]]
            }
            dict set found $name $side $time
        }
        $paths finish
    }
    return $found
}

# Edge of the clock pin that launches the register (rise unless the
# clock-to-output arc starts on a fall)
proc ::anglerfish::active_edge {pin} {
    set edges [[vertex $pin] out_edge_iterator]
    set active rise
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "Reg Clk to Q"} continue
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
    }
    $edges finish
    return $active
}

# Register clock pins of the design, macros named in skip left out
proc ::anglerfish::register_clock_pins {skip} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_name [sta::Instance_cell [$pin instance]]]
        if {$cell in $skip} continue
        lappend pins $pin
    }
    return $pins
}

# Insertion of the clock at the registers: {count mean min max} in ps, with
# the mean taken midway between early and late at each register, the least
# early and the greatest late arrival; {0} when the clock reaches none
proc ::anglerfish::insertion {clock skip} {
    set middles {}
    set early {}
    set late {}
    foreach pin [register_clock_pins $skip] {
        set arrivals [clock_arrivals $pin [active_edge $pin]]
        if {![dict exists $arrivals $clock max]} continue
        set low [ps [dict get $arrivals $clock min]]
        set high [ps [dict get $arrivals $clock max]]
        lappend early $low
        lappend late $high
        lappend middles [expr {($low + $high) / 2.0}]
    }
    if {![llength $middles]} { return {0} }
    set mean [expr {[tcl::mathop::+ {*}$middles] / double([llength $middles])}]
    return [list [llength $middles] $mean [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# ------------------------------------------------------------- SDC facts -----

# {port {max min}}: the sides on which the SDC gives a port an input or
# output delay or a path delay, read back from write_sdc because the timer
# keeps no per-port query for them
proc ::anglerfish::constrained_ports {scratch} {
    write_sdc -no_timestamp $scratch
    set stream [open $scratch]
    set text [read $stream]
    close $stream
    set ports {}
    foreach line [split [string map {"\\\n" " "} $text] \n] {
        if {![regexp {^(set_input_delay|set_output_delay|set_max_delay|set_min_delay)\s} $line -> command]} continue
        switch $command {
            set_max_delay { set sides max }
            set_min_delay { set sides min }
            default {
                set sides {}
                if {[regexp {\s-max(\s|$)} $line]} { lappend sides max }
                if {[regexp {\s-min(\s|$)} $line]} { lappend sides min }
                if {![llength $sides]} { set sides {max min} }
            }
        }
        set names {}
        foreach {all group} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] { lappend names {*}$group }
        foreach {all name} [regexp -all -inline {get_ports ([^\s\{\}\[\]]+)\]} $line] { lappend names $name }
        foreach name $names {
            foreach side $sides { dict set ports $name $side 1 }
        }
    }
    return $ports
}
