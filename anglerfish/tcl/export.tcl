# ----------------------------------------------------------------------------
# export.tcl : top floorplan geometry and clock latency
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $::env(ANGLERFISH_JOB)

namespace import ::anglerfish::jstr ::anglerfish::jnum ::anglerfish::jobj \
    ::anglerfish::jarr ::anglerfish::jstrs

::anglerfish::read_libraries $job(liberty)
read_db $job(odb)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { error "$job(odb) holds no block" }
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [jnum [expr {double($value) / $::dbu}]]
}

proc box_json {box} {
    return [jarr [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
}

proc centre {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc pin_name {term} {
    if {[string match "*dbBTerm*" $term]} { return "port:[$term getName]" }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc is_supply {net} {
    return [expr {[$net getSigType] in {POWER GROUND}}]
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $job(masters)} { dict set partitions [$inst getName] $inst }
}

# ============================================================== geometry =====

proc geometry {} {
    global block job partitions
    set die [box_json [$block getDieArea]]

    # masters in their own frame
    set masters {}
    foreach name $job(masters) {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL" || $master eq ""} continue
        set ports {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set record [list direction [jstr [string tolower [$mterm getIoType]]]]
            set mpins [$mterm getMPins]
            if {[llength $mpins]} {
                set shape [lindex [[lindex $mpins 0] getGeometry] 0]
                lassign [centre [$mterm getBBox]] x y
                lappend record x $x y $y layer [jstr [[$shape getTechLayer] getName]]
            }
            dict set ports [$mterm getName] [jobj $record]
        }
        dict set masters $name [jobj [list size [jarr [list [um [$master getWidth]] [um [$master getHeight]]]] \
                                          ports [jobj $ports]]]
    }

    # partition instances and their pins, as placed
    set instances {}
    set pins {}
    dict for {name inst} $partitions {
        set location [$inst getLocation]
        dict set instances $name [jobj [list \
            master [jstr [[$inst getMaster] getName]] \
            origin [jarr [list [um [lindex $location 0]] [um [lindex $location 1]]]] \
            orientation [jstr [$inst getOrient]] \
            bbox [box_json [$inst getBBox]]]]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set mpins [$mterm getMPins]
            if {![llength $mpins]} continue
            set shape [lindex [[lindex $mpins 0] getGeometry] 0]
            lassign [centre [$iterm getBBox]] x y
            dict set pins [pin_name $iterm] [jobj [list x $x y $y layer [jstr [[$shape getTechLayer] getName]]]]
        }
    }

    # chip ports
    set chip_ports {}
    foreach bterm [$block getBTerms] {
        if {[is_supply [$bterm getNet]]} continue
        lappend chip_ports [$bterm getName]
        set bpins [$bterm getBPins]
        if {![llength $bpins]} continue
        set shape [lindex [[lindex $bpins 0] getBoxes] 0]
        lassign [centre [$bterm getBBox]] x y
        dict set pins [pin_name $bterm] [jobj [list x $x y $y layer [jstr [[$shape getTechLayer] getName]]]]
    }

    # every other cell of the top
    set register_clocks {}
    foreach pin [all_registers -clock_pins] {
        dict set register_clocks [get_full_name [$pin instance]] [get_name [$pin port]]
    }
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $partitions $name]} continue
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne "" && [is_supply $net]} continue
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            dict set connections [[$iterm getMTerm] getName] \
                [expr {$net eq "NULL" || $net eq "" ? "null" : [jstr [$net getName]]}]
        }
        set location [$inst getLocation]
        set record [list cell [jstr [[$inst getMaster] getName]] \
            sequential [expr {[dict exists $register_clocks $name] ? "true" : "false"}] \
            location [jarr [list [um [lindex $location 0]] [um [lindex $location 1]]]] \
            pins [jobj $connections]]
        if {[dict exists $register_clocks $name]} {
            lappend record clock_pin [jstr [dict get $register_clocks $name]]
        }
        dict set cells $name [jobj $record]
    }

    # nets with their ends
    set nets {}
    foreach net [$block getNets] {
        if {[is_supply $net]} continue
        set driver null
        set constant null
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [jstr [pin_name $iterm]]
                set value [sta::pin_sim_logic_value [::anglerfish::pin [pin_name $iterm]]]
                if {$value in {0 1}} { set constant $value }
            } else {
                lappend sinks [pin_name $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [jstr [pin_name $bterm]]
            } else {
                lappend sinks [pin_name $bterm]
            }
        }
        dict set nets [$net getName] [jobj [list driver $driver sinks [jstrs [lsort $sinks]] constant $constant]]
    }

    return [jobj [list kind [jstr geometry] dbu [jnum $::dbu] die $die masters [jobj $masters] \
        instances [jobj $instances] pins [jobj $pins] ports [jstrs $chip_ports] \
        top_cells [jobj $cells] nets [jobj $nets]]]
}

# ================================================================ timing =====

# Generated-clock options as write_sdc gives them, since the timer has no
# query for a clock's master or divide ratio
proc generated_options {scratch} {
    write_sdc -no_timestamp $scratch
    set stream [open $scratch]
    set text [read $stream]
    close $stream
    set found {}
    foreach line [split [string map {"\\\n" " "} $text] \n] {
        if {![regexp {^create_generated_clock\s.*-name\s+(\S+)} $line -> name]} continue
        set options {}
        if {[regexp {\-source \[get_(?:ports|pins) \{?([^\}\]]+)\}?\]} $line -> source]} { dict set options source $source }
        if {[regexp {\-master_clock \[get_clocks \{?([^\}\]]+)\}?\]} $line -> master]} { dict set options master $master }
        foreach key {divide_by multiply_by} {
            if {[regexp "\\-$key (\\d+)" $line -> value]} { dict set options $key $value }
        }
        if {[regexp {\s-invert(\s|$)} $line]} { dict set options invert 1 }
        if {[regexp {\s-combinational(\s|$)} $line]} { dict set options divide_by 1 }
        dict set found $name $options
    }
    return $found
}

# Port delays as write_sdc gives them: {port {clock max min reference}}.
# A port may carry delays against several clocks (-add_delay), such as the
# memory port against each mode's uncore clock at the forwarded clock pin.
# The mode keeps the clock that reaches the delay's reference pin.
proc io_delays {scratch} {
    set stream [open $scratch]
    set text [read $stream]
    close $stream
    set found {}
    foreach line [split [string map {"\\\n" " "} $text] \n] {
        if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*-clock \[get_clocks \{?([^\}\]]+)\}?\]} $line -> kind value clock]} continue
        if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port] && ![regexp {\[get_ports ([^\s\{\}]+)\]\s*$} $line -> port]} {
            error "unparsed port delay in write_sdc output: $line"
        }
        set reference ""
        if {[regexp {\-reference_pin \[get_pins \{?([^\}\]]+)\}?\]} $line -> pin]} {
            set reference $pin
        } elseif {[regexp {\-reference_pin \[get_ports \{?([^\}\]]+)\}?\]} $line -> pin]} {
            set reference "port:$pin"
        } elseif {[regexp {\-reference_pin} $line]} {
            error "unparsed reference pin in write_sdc output: $line"
        }
        set sides [expr {[regexp {\s-max(\s|$)} $line] ? "max" : ([regexp {\s-min(\s|$)} $line] ? "min" : "max min")}]
        foreach side $sides {
            if {[dict exists $found $port $clock $side]} {
                set value [expr {$side eq "max" ? max($value, [dict get $found $port $clock $side]) : min($value, [dict get $found $port $clock $side])}]
            }
            dict set found $port $clock $side $value
        }
        dict set found $port $clock reference $reference
    }
    set records {}
    dict for {port by_clock} $found {
        set clocks [dict keys $by_clock]
        if {[llength $clocks] > 1} {
            set reaching {}
            foreach clock $clocks {
                set reference [dict get $by_clock $clock reference]
                if {$reference eq ""} {
                    error "port $port has delays against [join $clocks {, }], and those against $clock have no reference pin"
                }
                if {[dict exists [::anglerfish::clock_arrivals [::anglerfish::pin [string map {port: {}} $reference]] rise] $clock]} {
                    lappend reaching $clock
                }
            }
            if {[llength $reaching] != 1} {
                error "port $port: [llength $reaching] of its delay clocks ([join $clocks {, }]) reach their reference pins in this mode"
            }
            set clocks $reaching
        }
        set clock [lindex $clocks 0]
        set entry [dict get $by_clock $clock]
        set record [list clock [jstr $clock]]
        foreach side {max min} {
            lappend record $side [jnum [expr {[dict exists $entry $side] ? [dict get $entry $side] : 0.0}]]
        }
        lappend record reference [expr {[dict get $entry reference] eq "" ? "null" : [jstr [dict get $entry reference]]}]
        dict set records "port:$port" [jobj $record]
    }
    return $records
}

proc source_name {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { return "port:$name" }
    return $name
}

# Clock network pins from the root port to one sink, on the latest rising
# path, carried back through each generated clock's source to its master
proc clock_chain {pin} {
    set chain {}
    set current $pin
    for {set step 0} {$step < 8} {incr step} {
        set best ""
        set paths [[::anglerfish::vertex $current] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![string match "*(clock prop)*" [$path tag]]} continue
            if {$best eq "" || [$path arrival] > [$best arrival]} { set best $path }
        }
        $paths finish
        if {$best eq ""} break
        set names [lmap each [$best pins] { get_full_name $each }]
        if {[llength $chain] && [lindex $names 0] eq [lindex $chain end]} { set names [lrange $names 1 end] }
        lappend chain {*}$names
        set source [::anglerfish::pin [lindex $chain end]]
        if {[$source is_top_level_port]} break
        set driver ""
        foreach other [get_pins -of_objects [get_nets -of_objects $source]] {
            if {[sta::pin_direction $other] eq "output"} { set driver $other }
        }
        if {$driver eq "" || [get_full_name $driver] eq [lindex $chain end]} break
        set current $driver
    }
    return [lreverse $chain]
}

# Latest arrival at the last pin two chains share, or nothing
proc common_arrival {first second} {
    set common ""
    foreach one $first other $second {
        if {$one ne $other} break
        set common $one
    }
    if {$common eq ""} { return "" }
    set latest ""
    dict for {clock sides} [::anglerfish::clock_arrivals [::anglerfish::pin $common] rise] {
        set value [dict get $sides max]
        if {$latest eq "" || $value > $latest} { set latest $value }
    }
    return $latest
}

proc timing {} {
    global block job partitions
    set ::clock_tree_built 1
    read_sdc $job(sdc)
    foreach {port value} $job(case) {
        set_case_analysis $value [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    unset_timing_derate
    foreach file $job(rc) { source $file }
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max

    # clocks of the mode
    set generated [generated_options $job(scratch)]
    set clocks {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set sources [$clock sources]
        set record [list period [jnum [::anglerfish::ps [$clock period]]] \
            waveform [jarr [lmap edge [$clock waveform] { jnum [::anglerfish::ps $edge] }]] \
            source [expr {[llength $sources] ? [jstr [source_name [lindex $sources 0]]] : "null"}] \
            virtual [expr {[$clock is_virtual] ? "true" : "false"}]]
        if {[$clock is_generated] && [dict exists $generated $name]} {
            set options [dict get $generated $name]
            set master ""
            if {[dict exists $options master]} {
                set master [dict get $options master]
            } elseif {[dict exists $options source]} {
                foreach other [all_clocks] {
                    foreach pin [$other sources] {
                        if {[get_full_name $pin] eq [dict get $options source]} { set master [get_name $other] }
                    }
                }
            }
            lappend record master_clock [expr {$master eq "" ? "null" : [jstr $master]}]
            foreach key {divide_by multiply_by} {
                if {[dict exists $options $key]} { lappend record $key [dict get $options $key] }
            }
            if {[dict exists $options invert]} { lappend record invert true }
        }
        dict set clocks $name [jobj $record]
    }

    # rising-edge arrival at each partition clock pin, per clock
    set clock_ports {}
    foreach pair $job(clock_ports) {
        lassign [split $pair :] master port
        dict set clock_ports $master $port
    }
    set latency {}
    dict for {instance inst} $partitions {
        set name "$instance/[dict get $clock_ports [[$inst getMaster] getName]]"
        set arrivals {}
        if {[catch {::anglerfish::pin $name} pin]} {
            dict set latency $name null
            continue
        }
        dict for {clock sides} [::anglerfish::clock_arrivals $pin rise] {
            dict set arrivals $clock [jobj [list early [jnum [::anglerfish::ps [dict get $sides min]]] \
                                                 late [jnum [::anglerfish::ps [dict get $sides max]]]]]
        }
        dict set latency $name [jobj $arrivals]
    }

    # and at the top's own registers, which launch and capture crossing paths too
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $latency $name]} continue
        set arrivals {}
        dict for {clock sides} [::anglerfish::clock_arrivals $pin rise] {
            dict set arrivals $clock [jobj [list early [jnum [::anglerfish::ps [dict get $sides min]]] \
                                                 late [jnum [::anglerfish::ps [dict get $sides max]]]]]
        }
        if {[dict size $arrivals]} { dict set latency $name [jobj $arrivals] }
    }

    # shared clock path of every pair of clock sinks, for common-path pessimism
    set chains {}
    foreach name [lsort [dict keys $latency]] {
        if {[dict get $latency $name] eq "null"} continue
        set chain [clock_chain [::anglerfish::pin $name]]
        if {[llength $chain]} { dict set chains $name $chain }
    }
    set trunk {}
    set sinks [dict keys $chains]
    foreach first $sinks {
        foreach second $sinks {
            if {[string compare $first $second] >= 0} continue
            set shared [common_arrival [dict get $chains $first] [dict get $chains $second]]
            if {$shared eq ""} continue
            dict set trunk "$first $second" [jnum [::anglerfish::ps $shared]]
        }
    }

    # nets that a case value holds constant in this mode
    set constants {}
    foreach net [$block getNets] {
        if {[is_supply $net]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                set driver [pin_name $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
        }
        if {$driver eq ""} continue
        set value [sta::pin_sim_logic_value [::anglerfish::pin $driver]]
        if {$value in {0 1}} { dict set constants [$net getName] $value }
    }

    # nets that carry a clock in this mode
    set clock_nets {}
    foreach net [$block getNets] {
        if {[is_supply $net]} continue
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set name [string map {port: {}} [pin_name $term]]
            if {[sta::is_clock [::anglerfish::pin $name]]} {
                lappend clock_nets [$net getName]
                break
            }
        }
    }

    set io [io_delays $job(scratch)]

    # and at every reference pin of a port delay, such as a forwarded clock's chip pin
    foreach {port record} $io {
        if {![regexp {"reference": "([^"]+)"} $record -> reference]} continue
        if {[dict exists $latency $reference]} continue
        set arrivals {}
        dict for {clock sides} [::anglerfish::clock_arrivals [::anglerfish::pin [string map {port: {}} $reference]] rise] {
            dict set arrivals $clock [jobj [list early [jnum [::anglerfish::ps [dict get $sides min]]] \
                                                 late [jnum [::anglerfish::ps [dict get $sides max]]]]]
        }
        if {![dict size $arrivals]} { error "no clock reaches $reference, the reference pin of $port" }
        dict set latency $reference [jobj $arrivals]
    }
    return [jobj [list kind [jstr timing] clocks [jobj $clocks] latency [jobj $latency] io [jobj $io] \
        clock_nets [jstrs [lsort $clock_nets]] trunk [jobj $trunk] constants [jobj $constants]]]
}

::anglerfish::write_json $job(output) [$job(kind)]
