# ----------------------------------------------------------------------------
# balance.tcl : hand balance of the core and uncore clock pins
# ----------------------------------------------------------------------------

# The divider adds its clock-to-output to the uncore clock in mode half
# only, and the mux adds its delay to every uncore pin. Delay cells ahead
# of the mux's clk_core input make both modes alike. Delay cells ahead of
# every core clock pin and of the top's core-side registers then meet the
# uncore pins. Balanced at the slow corner.

# Plain buffers track the tree's buffers from corner to corner. Delay cells
# balanced at the slow corner left 260 ps of skew at the fast one.
set coarse_cell BUFx4_ASAP7_75t_R
set fine_cell   BUFx2_ASAP7_75t_R
set tolerance   5.0

# Latest rising clock arrival at a pin, in ps
proc clock_arrival {pin} {
  report_worst_slack -max > /dev/null
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  if {$latest eq ""} { error "no clock arrival at $pin" }
  expr {$latest * 1e12}
}

proc mode_arrival {pins select} {
  set_case_analysis $select [get_ports half_sel]
  estimate_parasitics -placement
  set total 0.0
  foreach pin $pins { set total [expr {$total + [clock_arrival $pin]}] }
  unset_case_analysis [get_ports half_sel]
  expr {$total / [llength $pins]}
}

# Delay chain ahead of a group of load pins until the first reaches target.
# Buffer and net names differ, because a SPEF name shared by a net and an
# instance reads back as a missing pin.
# Coarse cells go in while one more still fits, fine cells close the gap.
proc pad_pins {pins target select tag} {
  global coarse_cell fine_cell tolerance
  set count 0
  set step_delay 0.0
  set arrival [mode_arrival [lindex $pins 0] $select]
  foreach cell [list $coarse_cell $fine_cell] {
    while {$count < 60} {
      if {$arrival >= $target - $tolerance} break
      if {$cell eq $coarse_cell && $step_delay > 0 && $arrival + $step_delay > $target} break
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -load_pins_on_diff_nets \
        -buffer_name clkbal_${tag}_$count -net_name clkbal_${tag}_net$count
      incr count
      set previous $arrival
      set arrival [mode_arrival [lindex $pins 0] $select]
      set step_delay [expr {$arrival - $previous}]
    }
    set step_delay 0.0
  }
  puts [format "balance %-24s %3d cells, %7.1f ps for %7.1f" $tag $count $arrival $target]
}

set uncore_pins {}
set core_pins {}
foreach cell [get_cells -filter "ref_name == core || ref_name == l2slice || ref_name == hub" *] {
  set pin [get_full_name $cell]/clk
  if {[get_property $cell ref_name] eq "core"} { lappend core_pins $pin } else { lappend uncore_pins $pin }
}

# Modes alike at the uncore pins
set half_arrival [mode_arrival $uncore_pins 1]
set func_arrival [mode_arrival $uncore_pins 0]
set mux_target [expr {[mode_arrival u_clk_mux/B1 0] + $half_arrival - $func_arrival}]
pad_pins u_clk_mux/B1 $mux_target 0 mux

# Cores and the top's core-side registers to the uncore pins. The divider
# stays early, because its delay is the uncore clock's own in mode half.
set uncore_arrival [mode_arrival $uncore_pins 0]
set index 0
foreach pin $core_pins {
  pad_pins $pin $uncore_arrival 0 core$index
  incr index
}
# One chain per clock net, because a chain drives all its loads from one
# net and would move uncore registers onto the core clock.
set register_groups [dict create]
foreach cell [get_cells -filter "ref_name =~ DFF*" *] {
  set name [get_full_name $cell]
  if {$name eq "u_div_reg"} continue
  if {[mode_arrival $name/CLK 0] < $uncore_arrival - $tolerance} {
    dict lappend register_groups [get_full_name [get_nets -of_objects [get_pins $name/CLK]]] $name/CLK
  }
}
set index 0
dict for {net pins} $register_groups {
  pad_pins $pins $uncore_arrival 0 registers$index
  incr index
}

detailed_placement
