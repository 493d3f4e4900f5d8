# ----------------------------------------------------------------------------
# macros.tcl : fixed SRAM placement in columns by instance name
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# fakeram pins are all on the west edge of the macro. Columns turn them
# towards the logic and leave a channel for the hold buffers at each input.
set row_height 0.27
set site_width 0.054
set stack_gap  4.32
set channel    10.0

# Tallest first, each into the first column with room (names break ties)
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [list [$inst getName] $inst [ord::dbu_to_microns [$master getHeight]]]
  }
}
set macros [lsort -real -decreasing -index 2 [lsort -index 0 $macros]]

set columns {}
foreach item $macros {
  set macro_h [lindex $item 2]
  set placed 0
  for {set i 0} {$i < [llength $columns]} {incr i} {
    lassign [lindex $columns $i] column height
    if {$height + $macro_h <= $core_y1 - $core_y0} {
      lset columns $i [list [concat $column [list $item]] [expr {$height + $macro_h + $stack_gap}]]
      set placed 1
      break
    }
  }
  if {!$placed} { lappend columns [list [list $item] [expr {$macro_h + $stack_gap}]] }
}

switch $::env(MACRO_SIDE) {
  west    { set orientation MY }
  east    { set orientation R0 }
  centre  { set orientation R0 }
  default { error "macros.tcl: MACRO_SIDE must be west, east or centre" }
}

set edge [expr {$::env(MACRO_SIDE) eq "east" ? $core_x1 : $core_x0}]
if {$::env(MACRO_SIDE) eq "centre"} {
  set total 0.0
  foreach entry $columns {
    set widest 0.0
    foreach item [lindex $entry 0] {
      set widest [expr {max($widest, [ord::dbu_to_microns [[[lindex $item 1] getMaster] getWidth]])}]
    }
    set total [expr {$total + $widest + $channel}]
  }
  set edge [expr {($core_x0 + $core_x1 - $total + $channel) / 2}]
}

foreach entry $columns {
  lassign $entry column height
  set widest 0.0
  foreach item $column {
    set widest [expr {max($widest, [ord::dbu_to_microns [[[lindex $item 1] getMaster] getWidth]])}]
  }
  set y $core_y0
  if {$::env(MACRO_SIDE) eq "centre"} {
    set y [expr {$core_y0 + ($core_y1 - $core_y0 - $height + $stack_gap) / 2}]
  }
  foreach item $column {
    lassign $item name inst
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    if {$::env(MACRO_SIDE) eq "east"} {
      set x [expr {$edge - $width}]
    } else {
      set x $edge
    }
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y + [ord::dbu_to_microns [$master getHeight]] + $stack_gap}]
  }
  if {$::env(MACRO_SIDE) eq "east"} {
    set edge [expr {$edge - $widest - $channel}]
  } else {
    set edge [expr {$edge + $widest + $channel}]
  }
}
