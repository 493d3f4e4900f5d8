# ----------------------------------------------------------------------------
# ports.tcl : boundary figures of one master in block time
# ----------------------------------------------------------------------------

namespace eval ::anglerfish::ports {
    variable many 1000000
    # Endpoints kept per input bit, lowest hold delay first, within a window
    # of the bit's least delay; the first one left out is given as the cut.
    variable endpoint_window 300.0
    variable endpoint_limit  24
}

# Clock, edge and clock time of a path start, from its tag
proc ::anglerfish::ports::launch {path} {
    if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v])} [$path tag] -> name mark]} { return {} }
    set clock [sta::find_clock $name]
    if {$clock eq "" || $clock eq "NULL"} { return {} }
    return [list $name [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]]
}

# The master's clock: the one defined on its clock port
proc ::anglerfish::ports::master_clock {clock_port} {
    set port_pin [::anglerfish::pin $clock_port]
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            if {$source eq $port_pin} { return [get_name $clock] }
        }
    }
    error "no clock is defined on clock port $clock_port"
}

proc ::anglerfish::ports::keep {record key side value} {
    upvar $record facts
    if {[dict exists $facts $key]} {
        set value [tcl::mathfunc::$side $value [dict get $facts $key]]
    }
    dict set facts $key $value
}

proc ::anglerfish::ports::has_load {port} {
    set edges [[::anglerfish::vertex [::anglerfish::pin $port]] out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    return $loaded
}

# Path ends from one input port: to registers (setup, hold, recovery and
# removal) and to output ports (through arcs), with the external delay
# taken off so that the SDC's port delays never enter a figure.
proc ::anglerfish::ports::from_input {port mean} {
    variable many
    set facts {ends 0}
    set ends [find_timing_paths -from [get_ports $port] -path_delay min_max -unconstrained \
        -group_path_count $many -endpoint_path_count 1]
    foreach end $ends {
        dict incr facts ends
        set unconstrained [$end is_unconstrained]
        set side [$end min_max]
        if {!$unconstrained} { dict set facts timed_$side 1 }
        set path [$end path]
        set start [$path start_path]
        set delay [expr {[$end data_arrival_time] - [$start arrival]}]
        set pin [$end pin]
        if {[$pin is_top_level_port]} {
            set to [get_full_name $pin]
            keep facts "through,$to,$side" $side [::anglerfish::ps $delay]
            if {!$unconstrained} {
                set check [expr {$side eq "max" ? "slack_setup" : "slack_hold"}]
                keep facts "through,$to,$check" min [::anglerfish::ps [$end slack]]
            }
            continue
        }
        if {$unconstrained} continue
        set role [$end check_role]
        if {$role in {recovery removal}} { dict set facts recovery 1 }
        set skew [expr {[$end target_clk_delay] - $mean}]
        set endpoint [get_full_name $pin]
        if {$side eq "max"} {
            set value [::anglerfish::ps [expr {$delay + [$end margin] - $skew}]]
            keep facts max max $value
            keep facts slack_setup min [::anglerfish::ps [$end slack]]
        } else {
            set value [::anglerfish::ps [expr {$delay - [$end margin] - $skew}]]
            keep facts min min $value
            keep facts slack_hold min [::anglerfish::ps [$end slack]]
        }
        dict set at $endpoint $side $value
    }
    if {[info exists at]} { dict set facts endpoints [endpoint_list $at] }
    return $facts
}

# The endpoints behind one input bit that hold padding would reach first,
# each with its own least and greatest delay from that bit
proc ::anglerfish::ports::endpoint_list {at} {
    variable endpoint_window
    variable endpoint_limit
    set ranked {}
    dict for {endpoint figures} $at {
        if {[dict exists $figures min]} { lappend ranked [list $endpoint [dict get $figures min]] }
    }
    set ranked [lsort -real -index 1 [lsort -index 0 $ranked]]
    set kept {}
    set cut {}
    foreach item $ranked {
        lassign $item endpoint low
        if {[llength $kept] >= $endpoint_limit || $low >= [lindex $ranked 0 1] + $endpoint_window} {
            set cut $low
            break
        }
        set fields [list pin [::anglerfish::jstr $endpoint] min [::anglerfish::jnum $low]]
        if {[dict exists $at $endpoint max]} {
            lappend fields max [::anglerfish::jnum [dict get $at $endpoint max]]
        }
        lappend kept [::anglerfish::jobj $fields]
    }
    set list [list list [::anglerfish::jarr $kept]]
    if {$cut ne ""} { lappend list cut [::anglerfish::jnum $cut] }
    return $list
}

# Register-launched path ends at every output port, one search for all
proc ::anglerfish::ports::to_outputs {outputs mean} {
    variable many
    set found {}
    if {![llength $outputs]} { return $found }
    set launches [all_registers -clock_pins]
    if {![llength $launches]} { return $found }
    set ends [find_timing_paths -from $launches -to [get_ports $outputs] -path_delay min_max \
        -unconstrained -group_path_count $many -endpoint_path_count 1]
    foreach end $ends {
        set port [get_full_name [$end pin]]
        set path [$end path]
        set start [$path start_path]
        set clock [launch $start]
        if {![llength $clock]} continue
        set side [$end min_max]
        set facts [expr {[dict exists $found $port] ? [dict get $found $port] : {}}]
        # data arrival less the launch edge is the launch latency plus
        # clock-to-output and logic; block time then takes off the mean
        set arrival [expr {[$end data_arrival_time] - [lindex $clock 1] - $mean}]
        keep facts $side $side [::anglerfish::ps $arrival]
        if {![$end is_unconstrained]} {
            dict set facts timed_$side 1
            keep facts [expr {$side eq "max" ? "slack_setup" : "slack_hold"}] min [::anglerfish::ps [$end slack]]
        }
        dict set found $port $facts
    }
    return $found
}

# Figures, slacks and which sides the SDC constrains and the timer times
proc ::anglerfish::ports::timing_fields {name facts constrained} {
    set fields {}
    foreach side {max min} {
        set sdc [expr {[dict exists $constrained $name $side] ? "true" : "false"}]
        set timer [expr {[dict exists $facts timed_$side] ? "true" : "false"}]
        lappend fields constrained_$side $sdc timed_$side $timer
    }
    foreach field {max min slack_setup slack_hold} {
        if {[dict exists $facts $field]} { lappend fields $field [::anglerfish::jnum [dict get $facts $field]] }
    }
    return $fields
}

# {ports {...} through {...} clock NAME insertion {...}} as raw JSON
proc ::anglerfish::ports::measure {clock_port skip scratch} {
    set clock [master_clock $clock_port]
    sta::worst_slack_cmd max
    set insertion [::anglerfish::insertion $clock $skip]
    if {[lindex $insertion 0] == 0} { error "clock $clock reaches no register of the master" }
    lassign $insertion count mean_ps low high
    set mean [sta::time_ui_sta $mean_ps]
    set constrained [::anglerfish::constrained_ports $scratch]

    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[sta::port_direction $port] eq "input"} { lappend inputs $name } else { lappend outputs $name }
    }

    set ports {}
    set through {}

    # inputs
    foreach name $inputs {
        set record [list direction [::anglerfish::jstr input]]
        if {$name eq $clock_port} {
            dict set ports $name [::anglerfish::jobj [concat $record [list kind [::anglerfish::jstr clock]]]]
            continue
        }
        set facts [from_input $name $mean]
        set arcs 0
        dict for {key value} $facts {
            if {![string match "through,*" $key]} continue
            lassign [split $key ,] -> to field
            dict set through $name $to $field [::anglerfish::jnum $value]
            set arcs 1
        }
        set kind unconstrained
        if {[dict exists $facts max] || [dict exists $facts min]} {
            set kind register
        } elseif {$arcs} {
            set kind through
        }
        lappend record kind [::anglerfish::jstr $kind] loaded [expr {[has_load $name] ? "true" : "false"}]
        if {[dict exists $facts recovery]} { lappend record check [::anglerfish::jstr recovery] }
        if {[dict exists $facts endpoints]} {
            lappend record endpoints [::anglerfish::jobj [dict get $facts endpoints]]
        }
        dict set ports $name [::anglerfish::jobj [concat $record [timing_fields $name $facts $constrained]]]
    }

    # outputs
    set launched [to_outputs $outputs $mean]
    foreach name $outputs {
        set record [list direction [::anglerfish::jstr output]]
        set facts [expr {[dict exists $launched $name] ? [dict get $launched $name] : {}}]
        set arcs 0
        dict for {from targets} $through {
            if {![dict exists $targets $name]} continue
            set arcs 1
            if {[dict exists $targets $name slack_setup]} { dict set facts timed_max 1 }
            if {[dict exists $targets $name slack_hold]} { dict set facts timed_min 1 }
        }
        set kind unconstrained
        if {[dict exists $facts max] || [dict exists $facts min]} {
            set kind register
        } elseif {$arcs} {
            set kind through
        }
        lappend record kind [::anglerfish::jstr $kind] loaded [expr {$kind ne "unconstrained" ? "true" : "false"}]
        dict set ports $name [::anglerfish::jobj [concat $record [timing_fields $name $facts $constrained]]]
    }

    set arcs {}
    dict for {from targets} $through {
        dict for {to fields} $targets {
            lappend arcs [::anglerfish::jobj [concat [list from [::anglerfish::jstr $from] to [::anglerfish::jstr $to]] $fields]]
        }
    }
    return [::anglerfish::jobj [list clock [::anglerfish::jstr $clock] \
        insertion [::anglerfish::jobj [list registers $count mean [::anglerfish::jnum $mean_ps] \
                                            min [::anglerfish::jnum $low] max [::anglerfish::jnum $high]]] \
        ports [::anglerfish::jobj $ports] through [::anglerfish::jarr $arcs]]]
}
