# ----------------------------------------------------------------------------
# report.tcl : slack and area at each corner
# ----------------------------------------------------------------------------

# One line a corner and check, in the session's time unit, then the area
proc corner_report {filename} {
  set out [open $filename w]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $out [format "%-6s %-5s wns %10.2f tns %12.2f" $corner $check [expr {min($worst, 0.0)}] $total]
      puts $out [format "%-6s %-5s worst_slack %10.2f" $corner $check $worst]
    }
  }
  set block [ord::get_db_block]
  set standard 0
  set macro 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } elseif {![string match {*FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]] && ![string match {TAPCELL*} [$master getName]]} {
      set standard [expr {$standard + $area}]
      incr count
    }
  }
  puts $out [format "cells %d standard_area %.1f macro_area %.1f" $count $standard $macro]
  close $out
  puts "corner_report: [exec cat $filename]"
}
