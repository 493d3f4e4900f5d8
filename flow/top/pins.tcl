# ----------------------------------------------------------------------------
# pins.tcl : top pins on the die edge facing their partition pin
# ----------------------------------------------------------------------------

# A chip port goes where its hub pin projects onto the die edge on the same
# side. Clock, reset, select and phase pins go where the clock root
# projects, and the forwarded clock goes amid the memory port. Collisions
# move a pin to the next free track, in name order, so the same netlist
# always gives the same pins.

set block [ord::get_db_block]
set die   [$block getDieArea]
set pin_pitch  0.096
set pin_length 0.192
set pin_width  0.024

proc to_um {value} { ord::dbu_to_microns $value }

# Nearest edge of a box to a point
proc facing_side {box x y} {
  set distances [list \
    west  [expr {abs($x - [to_um [$box xMin]])}] \
    east  [expr {abs($x - [to_um [$box xMax]])}] \
    south [expr {abs($y - [to_um [$box yMin]])}] \
    north [expr {abs($y - [to_um [$box yMax]])}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} { set best $side; set best_distance $distance }
  }
  return $best
}

# Side and coordinate along it of a partition pin
proc anchor_of {iterm} {
  set rect [$iterm getBBox]
  set x [expr {([to_um [$rect xMin]] + [to_um [$rect xMax]]) / 2.0}]
  set y [expr {([to_um [$rect yMin]] + [to_um [$rect yMax]]) / 2.0}]
  set side [facing_side [[$iterm getInst] getBBox] $x $y]
  list $side [expr {$side eq "west" || $side eq "east" ? $y : $x}]
}

set default_anchor [list $root_side $root_y]

# Wanted side and position of every signal pin
set wanted [dict create west {} east {} south {} north {}]
set memory_anchors {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] eq "uc_clk_o"} continue
  set anchor $default_anchor
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq "u_hub"} { set anchor [anchor_of $iterm]; break }
  }
  if {[string match mem_* [$bterm getName]]} { lappend memory_anchors $anchor }
  lassign $anchor side position
  dict lappend wanted $side [list $position [$bterm getName]]
}

# Forwarded clock at the middle of the memory port
if {[$block findBTerm uc_clk_o] ne "NULL"} {
  if {[llength $memory_anchors] == 0} { error "uc_clk_o has no memory port to sit beside" }
  set memory_anchors [lsort -real -index 1 $memory_anchors]
  lassign [lindex $memory_anchors [expr {[llength $memory_anchors] / 2}]] side position
  dict lappend wanted $side [list $position uc_clk_o]
}

# Assign tracks along each side
foreach side {west east south north} {
  if {$side in {west east}} {
    set layer M4; set offset 0.012
    set low [to_um [$die yMin]]; set high [to_um [$die yMax]]
  } else {
    set layer M5; set offset 0.012
    set low [to_um [$die xMin]]; set high [to_um [$die xMax]]
  }
  set first [expr {$low + 2.0}]
  set last  [expr {$high - 2.0}]
  set pins  [lsort -real -index 0 [lsort -dictionary -index 1 [dict get $wanted $side]]]
  set count [llength $pins]
  if {$count == 0} continue
  if {$count * $pin_pitch > $last - $first} { error "$count pins do not fit on the $side edge" }

  # Forward pass keeps the spacing, backward pass keeps the pins on the edge
  set positions {}
  set next $first
  foreach pin $pins {
    set position [expr {max([lindex $pin 0], $next)}]
    set position [expr {$offset + round(($position - $offset) / 0.048) * 0.048}]
    if {$position < $next - 1e-6} { set position [expr {$position + 0.048}] }
    lappend positions $position
    set next [expr {$position + $pin_pitch}]
  }
  set limit $last
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set position [lindex $positions $index]
    if {$position > $limit} {
      set position [expr {$offset + floor(($limit - $offset) / 0.048) * 0.048}]
      lset positions $index $position
    }
    set limit [expr {$position - $pin_pitch}]
  }

  foreach pin $pins position $positions {
    set name [lindex $pin 1]
    switch $side {
      west  { set location [list [to_um [$die xMin]] $position]; set size [list $pin_length $pin_width] }
      east  { set location [list [to_um [$die xMax]] $position]; set size [list $pin_length $pin_width] }
      south { set location [list $position [to_um [$die yMin]]]; set size [list $pin_width $pin_length] }
      north { set location [list $position [to_um [$die yMax]]]; set size [list $pin_width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  puts "pins $side $count"
}
