# ----------------------------------------------------------------------------
# clock_report.tcl : partition clock latencies and their unshared paths
# ----------------------------------------------------------------------------

# Run in sta with CLOCK_LIBS, CLOCK_NETLIST, CLOCK_TOP, CLOCK_SPEF,
# CLOCK_SDC, CLOCK_MODE (func or half) and CLOCK_MODE_SDC. Underated rise
# arrivals, in ps.

foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_SPEF)
source $::env(CLOCK_SDC)
source $::env(CLOCK_MODE_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_worst_slack -max > /dev/null

# Clock path to a pin as {pin arrival}, from the clock port. The walk goes
# back through each driver's input, the mux's input of the mode and the
# divider's clock, because a generated clock's own path starts at its
# source pin.
proc clock_path {name} {
  set mux_input [expr {$::env(CLOCK_MODE) eq "half" ? "A1" : "B1"}]
  set pins [list $name]
  set pin $name
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {$driver eq ""} break
    set cell [file dirname [get_full_name $driver]]
    set ref [get_property [get_cells $cell] ref_name]
    if {[string match AO22* $ref]} {
      set input $cell/$mux_input
    } elseif {[string match DFF* $ref]} {
      set input $cell/CLK
    } else {
      set inputs [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
      if {[llength $inputs] != 1} { error "clock path to $name passes $cell ($ref)" }
      set input [get_full_name $inputs]
    }
    lappend pins [get_full_name $driver] $input
    set pin $input
  }
  lmap pin [lreverse $pins] { list $pin [pin_arrival $pin] }
}

# The clock port is the source, at time zero
proc pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return 0.0 }
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  expr {$latest eq "" ? 0.0 : $latest * 1e12}
}

# ============================================================================
# Pins and crossing pairs
# ============================================================================

set paths [dict create]
set cores {}
foreach cell [get_cells -filter "ref_name == core || ref_name == l2slice || ref_name == hub" *] {
  set name [get_full_name $cell]
  dict set paths $name [clock_path $name/clk]
  if {[get_property $cell ref_name] eq "core"} { lappend cores $name }
  puts [format "pin %-10s latency %7.1f" $name [lindex [dict get $paths $name] end 1]]
}

set pairs {}
foreach core [lsort $cores] {
  set slice [string map {u_core u_slice} $core]
  lappend pairs $core $slice $slice u_hub $core u_hub
}

foreach {first second} $pairs {
  set path_a [dict get $paths $first]
  set path_b [dict get $paths $second]
  set common ""
  foreach point_a $path_a point_b $path_b {
    if {[lindex $point_a 0] ne [lindex $point_b 0]} break
    set common $point_a
  }
  if {$common eq ""} { error "no common clock pin for $first and $second" }
  lassign $common common_pin shared
  set latency_a [lindex $path_a end 1]
  set latency_b [lindex $path_b end 1]
  set unshared_a [expr {$latency_a - $shared}]
  set unshared_b [expr {$latency_b - $shared}]
  puts [format "pair %-9s %-9s latency %7.1f %7.1f shared %7.1f at %-22s unshared %7.1f %7.1f derate %5.1f" \
    $first $second $latency_a $latency_b $shared $common_pin $unshared_a $unshared_b \
    [expr {0.05 * ($unshared_a + $unshared_b)}]]
}
