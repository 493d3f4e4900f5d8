# ----------------------------------------------------------------------------
# probe.tcl : reads the top SDC on the clock-cell netlist
# ----------------------------------------------------------------------------

# Settings come from PROBE_* variables. A Tcl error anywhere, or a warning
# while the SDC is read, fails the probe.

proc probe_fail {message} { puts "PROBE-ERROR $message"; exit 1 }

if {[catch {
  foreach lib $::env(PROBE_LIBS) { read_liberty $lib }
  read_verilog $::env(PROBE_NETLIST)
  link_design cluster_a2
} message]} { probe_fail $message }

# Top SDC, then the mode's case analysis
if {[info exists ::env(PROBE_TREE_BUILT)]} { set ::clock_tree_built $::env(PROBE_TREE_BUILT) }
if {[info exists ::env(PROBE_PERIOD)]} { set clk_core_period $::env(PROBE_PERIOD) }
puts "PROBE-SDC"
if {[catch { source $::env(PROBE_SDC) } message]} { probe_fail "top SDC: $message" }
if {$::env(PROBE_MODE_SDC) ne ""} {
  if {[catch { source $::env(PROBE_MODE_SDC) } message]} { probe_fail "mode SDC: $message" }
}
puts "PROBE-READ"

# Clocks, clocks at the partition pins, and the constraints as the timer holds them
if {[catch {
  report_clock_properties
  foreach pin {u_core0/clk u_slice0/clk u_hub/clk} {
    puts "PROBE-PIN $pin [lsort [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]]"
  }
  write_sdc -no_timestamp $::env(PROBE_OUT)
} message]} { probe_fail $message }
puts "PROBE-DONE"
