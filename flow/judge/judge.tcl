# ----------------------------------------------------------------------------
# judge.tcl : flat timing of the assembled chip, one corner and mode
# ----------------------------------------------------------------------------

source $::env(JUDGE_JOB)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc owner {name} {
    foreach instance $::job(partitions) {
        if {[string first "$instance/" $name] == 0} { return $instance }
    }
    return top
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

# Data pins of a path, endpoint first; clock network pins are left out
proc data_pins {path_end} {
    lmap pin [[$path_end path] pins] { if {[sta::is_clock $pin]} continue; set pin }
}

# Every instance, top included, that a path's data pins touch
proc path_owners {path_end} {
    set owners {}
    foreach pin [data_pins $path_end] {
        set name [owner [get_full_name $pin]]
        if {$name ni $owners} { lappend owners $name }
    }
    return $owners
}

proc rise_arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set best ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} { set best $time }
    }
    $paths finish
    return $best
}

proc worst_arrival {pin side} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
    if {$path eq "NULL" || $path eq ""} { return "" }
    return [$path arrival]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $job(libs) { read_liberty $lib }
foreach netlist $job(netlists) { read_verilog $netlist }
link_design $job(top)

if {$job(spef_top) ne ""} { read_spef $job(spef_top) }
foreach {instance spef} $job(spef_blocks) { read_spef -path $instance $spef }

foreach sdc $job(sdcs) { source $sdc }
set_propagated_clock [all_clocks]
if {$job(derate)} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
} else {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
}

set out [open $job(out) w]
puts $out "\{"
puts $out "  \"corner\": [json_string $job(corner)],"
puts $out "  \"mode\": [json_string $job(mode)],"

# ----------------------------------------------------------------------------
# Flight: pin-to-pin top-level delay of crossing nets
# ----------------------------------------------------------------------------

# A pin of the flight estimate, or a chip port written port:NAME with escaped brackets
proc flight_pin {name} {
    if {[string match "port:*" $name]} {
        if {[catch {sta::get_port_pin_error pin [string map {\\ {}} [string range $name 5 end]]} pin]} { return "" }
        return $pin
    }
    return [get_pins -quiet $name]
}

if {$job(kind) eq "flight"} {
    report_checks -group_path_count 1 > /dev/null
    set side [expr {$job(corner) eq "fast" ? "min" : "max"}]
    puts $out "  \"side\": \"$side\","
    puts $out "  \"sinks\": \["
    set first 1
    foreach {driver sink} $job(pairs) {
        set driver_pin [flight_pin $driver]
        set sink_pin [flight_pin $sink]
        if {$driver_pin eq "" || $sink_pin eq ""} {
            set delay null
        } else {
            set start [worst_arrival $driver_pin $side]
            set end [worst_arrival $sink_pin $side]
            set delay [expr {$start eq "" || $end eq "" ? "null" : [ps [expr {$end - $start}]]}]
        }
        puts -nonewline $out [expr {$first ? "" : ",\n"}]
        puts -nonewline $out "    \[[json_string $driver], [json_string $sink], $delay\]"
        set first 0
    }
    puts $out "\n  \],"

    # each combinational top cell, from its latest (earliest) input to its output
    puts $out "  \"cells\": \["
    set first 1
    foreach name $job(cells) {
        set inputs [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == input"]
        set outputs [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == output"]
        set delay null
        if {[llength $inputs] && [llength $outputs] == 1} {
            set start ""
            foreach pin $inputs {
                set time [worst_arrival $pin $side]
                if {$time eq ""} continue
                if {$start eq "" || ($side eq "max" ? $time > $start : $time < $start)} { set start $time }
            }
            set end [worst_arrival [lindex $outputs 0] $side]
            if {$start ne "" && $end ne ""} { set delay [ps [expr {$end - $start}]] }
        }
        puts -nonewline $out [expr {$first ? "" : ",\n"}]
        puts -nonewline $out "    \[[json_string $name], $delay\]"
        set first 0
    }
    puts $out "\n  \]"
    puts $out "\}"
    close $out
    exit 0
}

# ----------------------------------------------------------------------------
# Slack by class
# ----------------------------------------------------------------------------

set partition_pins {}
foreach instance $job(partitions) {
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin direction] ne "internal"} { lappend partition_pins $pin }
    }
}

foreach {check side} {setup max hold min} {
    # worst path to every endpoint, classed by the instances it touches
    set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set records {}
    foreach end $ends {
        set owners [path_owners $end]
        set class [expr {[llength $owners] > 1 ? "boundary" : ([lindex $owners 0] eq "top" ? "top" : "internal")}]
        lappend records [list [get_full_name [$end pin]] [ps [$end slack]] $class [lindex $owners 0] [$end check_role]]
    }

    # worst path through a partition pin to every endpoint
    set crossing [find_timing_paths -path_delay $side -through $partition_pins -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set boundary {}
    foreach end $crossing {
        set start [get_full_name [lindex [data_pins $end] end]]
        lappend boundary [list [get_full_name [$end pin]] [ps [$end slack]] $start [join [path_owners $end] ","] [$end check_role]]
    }

    puts $out "  \"$check\": \{"
    puts $out "    \"endpoints\": \["
    puts $out "      [join [lmap record $records { format {[%s, %s, "%s", "%s", "%s"]} [json_string [lindex $record 0]] [lindex $record 1] [lindex $record 2] [lindex $record 3] [lindex $record 4] }] ",\n      "]"
    puts $out "    \],"
    puts $out "    \"boundary\": \["
    puts $out "      [join [lmap record $boundary { format {[%s, %s, %s, "%s", "%s"]} [json_string [lindex $record 0]] [lindex $record 1] [json_string [lindex $record 2]] [lindex $record 3] [lindex $record 4] }] ",\n      "]"
    puts $out "    \]"
    puts $out "  \},"
}

# ----------------------------------------------------------------------------
# Electrical checks
# ----------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators > $job(out).electrical.rpt
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
puts $out "  \"electrical\": \{\"max_slew\": $slew, \"max_capacitance\": $capacitance, \"max_fanout\": $fanout\},"

# ----------------------------------------------------------------------------
# Area and clock arrival at partitions
# ----------------------------------------------------------------------------

set area [dict create]
set missing 0
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set instance [$leaves next]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} { incr missing; continue }
    set name [get_name $cell]
    set kind [expr {[string match fakeram* $name] ? "sram" : ([regexp {^(TAPCELL|FILLER|DECAP)} $name] ? "physical" : "std_cell")}]
    set before [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
    dict set area $kind [expr {$before + [get_property $cell area]}]
}
$leaves finish
puts $out "  \"unlinked_cells\": $missing,"
puts $out "  \"area\": \{[join [lmap kind {physical sram std_cell} { format {"%s": %.3f} $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}] }] {, }]\},"

report_checks -group_path_count 1 > /dev/null
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set instance [owner [get_full_name $pin]]
    if {$instance eq "top"} continue
    set time [rise_arrival $pin max]
    if {$time ne ""} { dict lappend arrivals $instance $time }
}
set latencies {}
foreach instance $job(partitions) {
    if {![dict exists $arrivals $instance]} {
        lappend latencies [format {"%s": {"registers": 0}} $instance]
        continue
    }
    set times [dict get $arrivals $instance]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend latencies [format {"%s": {"registers": %d, "mean": %s, "min": %s, "max": %s}} $instance [llength $times] [ps $mean] [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]]]
}
puts $out "  \"register_clock\": \{[join $latencies {, }]\},"

# Clock latency as built: rise arrivals per clock at each partition's clock
# input (its first leaf loads) and at the top's register clock pins, without
# derate, as the export measures them on the floorplan.
source $job(common)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_checks -group_path_count 1 > /dev/null
proc clock_record {name pins} {
    set merged {}
    foreach pin $pins {
        dict for {clock sides} [::anglerfish::clock_arrivals $pin rise] {
            foreach side {min max} {
                if {![dict exists $sides $side]} continue
                set time [dict get $sides $side]
                if {[dict exists $merged $clock $side]} {
                    set time [tcl::mathfunc::$side $time [dict get $merged $clock $side]]
                }
                dict set merged $clock $side $time
            }
        }
    }
    if {![dict size $merged]} { error "clock latency at $name: no clock arrives" }
    set clocks {}
    dict for {clock sides} $merged {
        if {![dict exists $sides min] || ![dict exists $sides max]} {
            error "clock latency at $name: $clock lacks an early or a late arrival"
        }
        lappend clocks [format {"%s": {"early": %s, "late": %s}} $clock [ps [dict get $sides min]] [ps [dict get $sides max]]]
    }
    return [format {"%s": {%s}} $name [join $clocks {, }]]
}
set records {}
foreach pair $job(clock_pins) {
    lassign [split $pair /] instance port
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $instance/$port] -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} continue
        if {[owner [get_full_name $pin]] ne $instance} continue
        lappend loads $pin
    }
    if {![llength $loads]} { error "clock latency: no leaf load inside $instance on $port" }
    lappend records [clock_record $pair $loads]
}
foreach pin [all_registers -clock_pins] {
    if {[owner [get_full_name $pin]] ne "top"} continue
    lappend records [clock_record [get_full_name $pin] [list $pin]]
}

# and at every chip output that carries a clock, such as the forwarded uncore clock
foreach port [all_outputs] {
    set pin [sta::get_port_pin_error pin [get_full_name $port]]
    if {![dict size [::anglerfish::clock_arrivals $pin rise]]} continue
    lappend records [clock_record "port:[get_full_name $port]" [list $pin]]
}
puts $out "  \"clock_pins\": \{[join $records {, }]\}"
puts $out "\}"
close $out
