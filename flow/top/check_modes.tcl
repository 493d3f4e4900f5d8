# ----------------------------------------------------------------------------
# check_modes.tcl : clocks and edge pairs of each mode
# ----------------------------------------------------------------------------

# Run in sta with CHECK_NETLIST, CHECK_TOP, CHECK_LIBS, CHECK_MODE_SDC,
# CHECK_MODE (func or half) and a scratch folder CHECK_WORK. Every failure
# prints a FAIL line, and the last line counts them.

set failures 0
proc fail {text} { global failures; incr failures; puts "FAIL $text" }

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

source [file join [file dirname [info script]] ../../constraints/cluster.sdc]
source $::env(CHECK_MODE_SDC)
set_propagated_clock [all_clocks]

set mode   $::env(CHECK_MODE)
set period [get_property [get_clocks clk_core] period]
set uncore [dict get {func clk_uncore half clk_uncore_half} $mode]

# ============================================================================
# One clock on every partition clock pin
# ============================================================================

set partitions [get_cells -filter "ref_name == core || ref_name == l2slice || ref_name == hub" *]
if {[llength $partitions] == 0} { fail "no partition instances" }

foreach cell $partitions {
  set name   [get_full_name $cell]
  set master [get_property $cell ref_name]
  set want   [expr {$master eq "core" ? "clk_core" : $uncore}]
  set clocks [lsort [lmap clock [get_property [get_pins $name/clk] clocks] {get_name $clock}]]
  if {$clocks ne [list $want]} {
    fail "$mode $name/clk has clocks {$clocks}, expected $want"
  } else {
    puts "ok   $mode $name/clk $clocks"
  }
}

# ============================================================================
# Core and uncore edge pairs
# ============================================================================

# Launch and capture edge times of the worst setup path between two pins
proc edge_pair {from to} {
  set file [file join $::env(CHECK_WORK) edge_pair.rpt]
  report_checks -from [get_pins $from] -to [get_pins $to] -path_delay max \
    -format full_clock_expanded > $file
  set handle [open $file]
  set report [read $handle]
  close $handle
  set edges [regexp -all -inline {\n\s*([-0-9.]+)\s+[-0-9.]+\s+clock \S+ \(rise edge\)} $report]
  if {[llength $edges] != 4} { return {} }
  return [list [lindex $edges 1] [lindex $edges 3]]
}

# Core pin and slice pin of each home pair, from the request valid net
set pairs {}
foreach cell $partitions {
  if {[get_property $cell ref_name] ne "core"} continue
  set core [get_full_name $cell]
  set net  [get_nets -of_objects [get_pins $core/req_valid_o]]
  foreach pin [get_pins -of_objects $net] {
    if {[string match */req_valid_i [get_full_name $pin]]} {
      set slice [file dirname [get_full_name $pin]]
      lappend pairs $core/req_valid_o $slice/req_valid_i odd
      lappend pairs $slice/rsp_valid_o $core/rsp_valid_i even
    }
  }
}
if {[llength $pairs] == 0} { fail "no core-to-slice pairs" }

foreach {from to launch_edge} $pairs {
  set edges [edge_pair $from $to]
  if {$edges eq ""} { fail "$mode $from -> $to: no timed path"; continue }
  lassign $edges launch capture
  set relation [expr {$capture - $launch}]
  set launch_odd [expr {round($launch / $period) % 2}]
  set ok [expr {abs($relation - $period) < 0.01}]
  if {$mode eq "half" && $launch_edge eq "odd" && !$launch_odd} { set ok 0 }
  if {$ok} {
    puts "ok   $mode $from -> $to launch $launch capture $capture"
  } else {
    fail "$mode $from -> $to launch $launch capture $capture, expected a relation of $period"
  }
}

# ============================================================================
# Memory and I/O ports against the forwarded clock
# ============================================================================

# Clock names and edge times in a report, launch before capture
proc report_edges {args} {
  set file [file join $::env(CHECK_WORK) io_path.rpt]
  report_checks {*}$args -format full_clock_expanded > $file
  set handle [open $file]
  set report [read $handle]
  close $handle
  set edges {}
  foreach {match time clock} [regexp -all -inline {\n\s*([-0-9.]+)\s+[-0-9.]+\s+clock (\S+) \((?:rise|fall) edge\)} $report] {
    lappend edges $clock $time
  }
  return $edges
}

set uncore_period [get_property [get_clocks $uncore] period]
foreach port {mem_rsp_valid_i io_rsp_valid_i mem_req_valid_o io_req_valid_o} {
  set side [expr {[string match *_i $port] ? "-from" : "-to"}]
  foreach {delay relation} [list max $uncore_period min 0.0] {
    set edges [report_edges $side [get_ports $port] -path_delay $delay]
    if {[llength $edges] != 4} { fail "$mode $port $delay: no timed path"; continue }
    lassign $edges launch_clock launch capture_clock capture
    if {$launch_clock ne $uncore || $capture_clock ne $uncore} {
      fail "$mode $port $delay: launch $launch_clock, capture $capture_clock, expected $uncore"
    } elseif {abs($capture - $launch - $relation) > 0.01} {
      fail "$mode $port $delay: launch $launch capture $capture, expected a relation of $relation"
    } else {
      puts "ok   $mode $port $delay $launch_clock $launch -> $capture_clock $capture"
    }
  }

  # The other mode's delays must time nothing
  set edges [report_edges $side [get_ports $port] -path_delay min_max -group_path_count 20 -endpoint_path_count 20]
  foreach {clock time} $edges {
    if {$clock ne $uncore} { fail "$mode $port timed against $clock"; break }
  }
}

puts "checked $failures failures"
exit [expr {$failures ? 1 : 0}]
