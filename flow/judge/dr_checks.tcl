# ----------------------------------------------------------------------------
# dr_checks.tcl : timing sessions of design-review checks DR-04 and DR-05
# ----------------------------------------------------------------------------

source $::env(DR_JOB)

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# Worst slack of the paths that a find_timing_paths call gives, or none
proc worst_slack {ends} {
    set worst ""
    foreach end $ends {
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : [ps $worst]}]
}

set out [open $job(out) w]

# ----------------------------------------------------------------------------
# DR-04: port slack of a block before and after its tree
# ----------------------------------------------------------------------------

if {$job(kind) eq "ports"} {
    define_corners {*}$job(corners)
    foreach corner $job(corners) {
        foreach lib $job(libs.$corner) { read_liberty -corner $corner $lib }
    }
    read_db $job(odb)
    source $job(rc)
    if {![grt::have_routes]} { error "dr_checks: $job(odb) has no global routes" }
    estimate_parasitics -global_routing

    # The SDC is read as the block flow reads it: plainly before the tree,
    # and with ::clock_tree_built set after it
    set ::clock_tree_built $job(built)
    read_sdc $job(sdc)
    if {$job(built)} { set_propagated_clock [all_clocks] }
    estimate_parasitics -global_routing
    puts $out "session ports built $job(built) scene $job(scene)"

    # reference register and the skew that the SDC took back
    report_checks -path_delay min_max -group_path_count 1 > /dev/null
    if {$job(built)} {
        set pin [lindex $reference end]
        set vertex [lindex [$pin vertices] 0]
        foreach corner $job(corners) {
            foreach side {min max} {
                set times {}
                set paths [$vertex path_iterator rise $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[lindex [$path tag] 1] eq $corner} { lappend times [$path arrival] }
                }
                $paths finish
                if {![llength $times]} { error "dr_checks: no $side clock arrival at [get_full_name $pin] in $corner" }
                set arrival($side) [ps [tcl::mathfunc::$side {*}$times]]
            }
            puts $out "reference [get_full_name $pin] $corner $arrival(min) $arrival(max)"
        }
        puts $out [format "skew %.1f" $skew]
    }

    foreach port [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]] {
        set ends [find_timing_paths -from [get_ports $port] -path_delay max -scenes $job(scene) \
                      -group_path_count 1 -endpoint_path_count 1]
        puts $out "port $port input [worst_slack $ends]"
    }
    foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
        set ends [find_timing_paths -to [get_ports $port] -path_delay max -scenes $job(scene) \
                      -group_path_count 1 -endpoint_path_count 1]
        puts $out "port $port output [worst_slack $ends]"
    }
}

# ----------------------------------------------------------------------------
# DR-05: flat hold slack through the inputs of one partition
# ----------------------------------------------------------------------------

if {$job(kind) eq "hold"} {
    foreach lib $job(libs) { read_liberty $lib }
    foreach netlist $job(netlists) { read_verilog $netlist }
    link_design $job(top)
    read_spef $job(spef_top)
    foreach {instance spef} $job(spef_blocks) { read_spef -path $instance $spef }
    foreach sdc $job(sdcs) { source $sdc }
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    report_checks -path_delay min -group_path_count 1 > /dev/null
    puts $out "session hold mode $job(mode) corner $job(corner)"

    # Each hold buffer that the block flow inserted, with its own earliest
    # delay. Removing it from a path is taken as removing that delay, because
    # the wire it drives would be there without it.
    set buffers [dict create]
    foreach cell [get_cells -quiet $job(instance)/$job(buffer_pattern)] {
        set name [get_full_name $cell]
        set in [get_pins -quiet $name/A]
        set to [get_pins -quiet $name/Y]
        if {![llength $in] || ![llength $to]} { error "dr_checks: $name is no buffer with pins A and Y" }
        set early_in [sta::vertex_worst_arrival_path [lindex [$in vertices] 0] min]
        set early_out [sta::vertex_worst_arrival_path [lindex [$to vertices] 0] min]
        if {$early_in eq "NULL" || $early_out eq "NULL"} {
            puts $out "buffer $name none"
            continue
        }
        set delay [expr {[$early_out arrival] - [$early_in arrival]}]
        dict set buffers $name/Y $delay
        puts $out "buffer $name [ps $delay]"
    }

    # Every input pin of the partition, over the worst hold path to each endpoint
    set inputs [get_pins -quiet $job(instance)/* -filter "direction == input"]
    foreach pin [lsort [lmap pin $inputs { get_full_name $pin }]] {
        if {$pin in $job(skip)} continue
        set ends [find_timing_paths -through [get_pins $pin] -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $ends]} {
            puts $out "input $pin 0 none none 0 0.0"
            continue
        }
        set least ""
        set without ""
        set count 0
        set padding 0.0
        foreach end $ends {
            set slack [$end slack]
            set delay 0.0
            set seen 0
            foreach path_pin [[$end path] pins] {
                set name [get_full_name $path_pin]
                if {[dict exists $buffers $name]} {
                    set delay [expr {$delay + [dict get $buffers $name]}]
                    incr seen
                }
            }
            if {$least eq "" || $slack < $least} { set least $slack }
            if {$without eq "" || $slack - $delay < $without} { set without [expr {$slack - $delay}] }
            set count [expr {max($count, $seen)}]
            set padding [expr {max($padding, $delay)}]
        }
        puts $out "input $pin [llength $ends] [ps $least] [ps $without] $count [ps $padding]"
    }
}

puts $out "end"
close $out
