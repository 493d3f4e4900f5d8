# ----------------------------------------------------------------------------
# balance.tcl : mode and branch balance of the top clock
# ----------------------------------------------------------------------------

# The divider adds its clock-to-output to the uncore clock in mode half
# only, and the mux and its buffer add their delay to every uncore pin.
# Delay cells ahead of the mux's clk_core input make both modes alike. One
# chain ahead of u_clk_core_root then brings the core pins to the uncore
# pins. Balanced at the slow corner.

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

# Delay chain ahead of one load pin until the mean arrival at the measured
# pins reaches target. Coarse cells go in while one more still fits. A
# fine cell goes in while the gap is above half its last step, the first
# one judged by the last coarse step. Buffer and net names differ, because
# a SPEF name shared by a net and an instance reads back as a missing pin.
proc pad_pin {load measured target select tag} {
  global coarse_cell fine_cell tolerance
  set inst [[ord::get_db_block] findInst [file dirname $load]]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set count 0
  set step_delay 0.0
  set arrival [mode_arrival $measured $select]
  foreach cell [list $coarse_cell $fine_cell] {
    while {$count < 60} {
      if {$arrival >= $target - $tolerance} break
      if {$cell eq $coarse_cell && $step_delay > 0 && $arrival + $step_delay > $target} break
      if {$cell eq $fine_cell && $step_delay > 0 && $arrival + $step_delay / 2 > $target} break
      insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -location $location \
        -buffer_name clkbal_${tag}_$count -net_name clkbal_${tag}_net$count
      incr count
      set previous $arrival
      set arrival [mode_arrival $measured $select]
      set step_delay [expr {$arrival - $previous}]
    }
  }
  puts [format "balance %-8s %3d cells, %7.1f ps for %7.1f" $tag $count $arrival $target]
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
pad_pin u_clk_mux/B1 u_clk_mux/B1 $mux_target 0 mux

# Core branch to the uncore pins
pad_pin u_clk_core_root/A $core_pins [mode_arrival $uncore_pins 0] 0 core

# Pin arrivals as balanced
foreach {mode select} {func 0 half 1} {
  foreach pin [concat $core_pins $uncore_pins] {
    puts [format "balance arrival %-4s %-14s %7.1f ps" $mode $pin [mode_arrival $pin $select]]
  }
}

detailed_placement
