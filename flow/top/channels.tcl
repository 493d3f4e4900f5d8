# ----------------------------------------------------------------------------
# channels.tcl : top nets crossing each channel against its tracks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
proc to_um {value} { ord::dbu_to_microns $value }

# Partition outlines in um
set outlines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend outlines [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
set die [$block getDieArea]
set die_w [to_um [$die xMax]]
set die_h [to_um [$die yMax]]

# Span of every signal net
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2.0}]
    lappend ys [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2.0}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2.0}]
    lappend ys [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2.0}]
  }
  if {[llength $xs] < 2} continue
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
                      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Open length of a cut line outside every partition
proc open_length {axis position length} {
  global outlines
  set blocked {}
  foreach outline $outlines {
    lassign $outline x0 y0 x1 y1
    if {$axis eq "x" && $position > $x0 && $position < $x1} { lappend blocked [list $y0 $y1] }
    if {$axis eq "y" && $position > $y0 && $position < $y1} { lappend blocked [list $x0 $x1] }
  }
  set free $length
  foreach interval $blocked { set free [expr {$free - ([lindex $interval 1] - [lindex $interval 0])}] }
  return $free
}

# Tracks per um: M2, M4, M6 run east-west, M3, M5, M7 north-south. The
# partitions block M1 to M6 over their own area, so only M7 crosses them.
set horizontal_tracks [expr {6 / 0.270 + 1 / 0.048 + 1 / 0.064}]
set vertical_tracks   [expr {1 / 0.036 + 1 / 0.048}]
set over_block_tracks [expr {1 / 0.064}]

set report [open $channel_report w]
puts $report [format "%-4s %9s %7s %9s %9s %7s" cut position nets open_um tracks usage]
foreach axis {x y} {
  set length [expr {$axis eq "x" ? $die_h : $die_w}]
  set extent [expr {$axis eq "x" ? $die_w : $die_h}]
  set worst 0.0
  for {set position 2.5} {$position < $extent} {set position [expr {$position + 2.5}]} {
    set count 0
    foreach span $spans {
      lassign $span x0 x1 y0 y1
      if {$axis eq "x" && $x0 < $position && $x1 > $position} { incr count }
      if {$axis eq "y" && $y0 < $position && $y1 > $position} { incr count }
    }
    set free [open_length $axis $position $length]
    if {$axis eq "x"} {
      set tracks [expr {$free * $horizontal_tracks}]
    } else {
      set tracks [expr {$free * $vertical_tracks + $length * $over_block_tracks}]
    }
    set usage [expr {$count / $tracks}]
    set worst [expr {max($worst, $usage)}]
    puts $report [format "%-4s %9.1f %7d %9.1f %9.0f %7.3f" $axis $position $count $free $tracks $usage]
  }
  puts [format "channels %s worst usage %.3f" $axis $worst]
}
close $report
