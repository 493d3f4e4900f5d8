# ----------------------------------------------------------------------------
# session.tcl : views, corners and constraints of a top session
# ----------------------------------------------------------------------------

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }

  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

  # write_timing_model gives a partition's outputs their latest delays only,
  # so hold is timed on the early-arc copies of the views (min_view.py).
  foreach lib $::env(SLOW_MIN_LIB_FILES) { read_liberty -corner slow -min $lib }
  foreach lib $::env(FAST_MIN_LIB_FILES) { read_liberty -corner fast -min $lib }
}

# Top SDC with the mux clocks present or held back for the tree builder
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  if {[info exists ::env(CLK_CORE_PERIOD)]} { set ::clk_core_period $::env(CLK_CORE_PERIOD) }
  source $::env(SDC_FILE)
  if {$tree_built} { set_propagated_clock [all_clocks] }
}

# Flow sessions after the tree hold the mux clocks back too. With both
# corners loaded, a generated clock takes the slow corner's source latency
# at the fast corner as well, and every uncore capture then showed 270 ps of
# false hold miss. Through the mux, clk_core is timed per corner.
# half_sel is a strap that every mode holds by case analysis. Its path to
# uc_phase_o, which no mode has, is cut here and not in the SDC.
proc read_flow_constraints {} {
  read_constraints 0
  set_propagated_clock [all_clocks]
  set_false_path -from [get_ports half_sel]
}

# The top has few cells of its own, so a fifth of them in buffers is far too
# few for the channels. A repair that still runs out leaves its misses to
# sign-off rather than stopping the flow.
proc top_repair {args} {
  if {[catch {repair_timing {*}$args -max_buffer_percent 100} message]} {
    if {![string match *RSZ-0060* $message]} { error $message }
    puts "top_repair: buffer limit reached, misses left to sign-off ($message)"
  }
}

# Hold repair one mode at a time. In mode half the divided clock carries the
# same mixed latency, so its paths are left to sign-off.
proc repair_hold_by_mode {hold_cell} {
  set_dont_use [get_lib_cells {BUF* HB*}]
  unset_dont_use [get_lib_cells $hold_cell]
  foreach select {0 1} {
    set_case_analysis $select [get_ports half_sel]
    if {$select} {
      set_false_path -hold -to [get_clocks clk_div2]
      set_false_path -hold -from [get_clocks clk_div2]
    }
    top_repair -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    if {$select} {
      unset_path_exceptions -hold -to [get_clocks clk_div2]
      unset_path_exceptions -hold -from [get_clocks clk_div2]
    }
    unset_case_analysis [get_ports half_sel]
  }
}

# Wire estimates; clock wires on M5 as routed, not the platform's average
proc set_wire_estimates {} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
}

proc save_stage {name} {
  write_db $::env(TOP_RESULTS)/$name.odb
}

# Worst slack and paths per mode and corner
proc report_stage {name} {
  set file $::env(TOP_REPORTS)/$name.rpt
  close [open $file w]
  foreach {mode select} {func 0 half 1} {
    set_case_analysis $select [get_ports half_sel]
    foreach corner {slow fast} {
      foreach {check delay} {setup max hold min} {
        report_checks -scenes $corner -path_delay $delay -group_path_count 1 -format end >> $file
        set path [lindex [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack] 0]
        set slack [expr {$path eq "" ? "none" : [format %.1f [expr {[$path slack] * 1e12}]]}]
        puts [format "%s %-5s %-4s %-5s worst slack %s" $name $mode $corner $check $slack]
      }
    }
    unset_case_analysis [get_ports half_sel]
  }
  report_check_types -max_slew -max_capacitance -violators >> $file
}
