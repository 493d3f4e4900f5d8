# ----------------------------------------------------------------------------
# post_cts.tcl : SRAM clocks, SDC at the built tree, timing repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# SRAM clocks onto the nearest register leaf
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} continue
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend leaves [list {*}[pin_centre $iterm] $net]
}
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set iterm [[$block findInst $name] findITerm clk]
  lassign [pin_centre $iterm] x y
  set best ""
  set distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} { set distance $d; set best $net }
  }
  if {$best eq ""} { error "post_cts: no register leaf for $name" }
  $iterm connect $best
  puts "post_cts: $name/clk on [$best getName], [format %.1f [ord::dbu_to_microns [expr {int($distance)}]]] um away"
}

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# A budget can ask a block for hold delay on hundreds of port bits (the hub's
# chip-side inputs need about 185 ps at the fast corner), which takes more
# buffers than the default fifth of the design.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose

source $::env(BLOCKS_DIR)/report.tcl
corner_report $::env(REPORTS_DIR)/4_cts_corners.rpt
