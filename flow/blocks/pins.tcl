# ----------------------------------------------------------------------------
# pins.tcl : fixed pin placement of a cluster master by port name
# ----------------------------------------------------------------------------

# The flow sources this inside a procedure
global die_w die_h track_offset track_pitch m3_offset m3_pitch edge_keepout occupancy
global strap_pitch strap_spans core_x0

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]

# Edge layers and their tracks. Pins skip the tracks under the M5 straps of
# the grid so that a strap never ends on a pin.
set track_offset 0.012
set track_pitch  0.048
set m3_offset    0.009
set m3_pitch     0.036
set edge_keepout 2.0
set occupancy    0.75
set strap_pitch  5.4
set strap_spans  {{0.18 0.612}}
set core_x0      [ord::dbu_to_microns [[$block getCoreArea] xMin]]

proc bus_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
  return [list $name 0]
}

# Field order shared by both ends of a channel: direction suffix dropped
proc pin_order {names} {
  set keyed {}
  foreach name $names {
    lassign [bus_key $name] base bit
    regsub {_[io]$} $base {} field
    lappend keyed [list $field $bit $name]
  }
  # lsort is stable: bit first, then field
  set sorted {}
  foreach item [lsort -index 0 [lsort -index 1 -integer $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

proc free_track {side position} {
  if {$side in {east west}} { return 1 }
  set phase [expr {fmod($position - $::core_x0, $::strap_pitch)}]
  foreach span $::strap_spans {
    if {$phase >= [lindex $span 0] && $phase <= [lindex $span 1]} { return 0 }
  }
  return 1
}

proc track_range {start end offset pitch} {
  set first [expr {int(ceil(($start - $offset) / $pitch))}]
  set last [expr {int(floor(($end - $offset) / $pitch))}]
  set positions {}
  for {set t $first} {$t <= $last} {incr t} {
    lappend positions [expr {$offset + $t * $pitch}]
  }
  return $positions
}

# Spread names evenly over [start, end] of a side, one track each. A north or
# south run that would fill more than the occupancy limit of its free M5
# tracks takes the M3 tracks as well, so that the hub edges need not grow
# with its pin count.
proc place_side {side names start end} {
  if {![llength $names]} return
  set start [expr {max($start, $::edge_keepout)}]
  set length [expr {$side in {east west} ? $::die_h : $::die_w}]
  set end [expr {min($end, $length - $::edge_keepout)}]
  set count [llength $names]
  set vertical [expr {$side in {north south}}]

  set tracks {}
  foreach position [track_range $start $end $::track_offset $::track_pitch] {
    if {[free_track $side $position]} {
      lappend tracks [list $position [expr {$vertical ? "M5" : "M4"}]]
    }
  }
  if {$vertical && $count > $::occupancy * [llength $tracks]} {
    foreach position [track_range $start $end $::m3_offset $::m3_pitch] {
      lappend tracks [list $position M3]
    }
    set tracks [lsort -real -index 0 $tracks]
  }
  if {$count > [llength $tracks]} {
    error "pins.tcl: $count pins on the $side side need more than the [llength $tracks] tracks between $start and $end um"
  }

  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach name $names {
    lassign [lindex $tracks [expr {int(($index + 0.5) * $step)}]] position layer
    switch $layer {
      M3 { set size {0.018 0.240} }
      M4 { set size {0.240 0.024} }
      M5 { set size {0.024 0.240} }
    }
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_w $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_h] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_width {names base} {
  set count 0
  foreach name $names { if {[lindex [bus_key $name] 0] eq $base} { incr count } }
  return $count
}

# Ports of the design, supplies left out
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}

# Side of each port
set sides [dict create]
set unplaced {}
switch $::env(DESIGN_NAME) {
  core {
    foreach name $ports {
      set base [lindex [bus_key $name] 0]
      if {[regexp {^(req|rsp)_} $base]} {
        dict lappend sides east $name
      } elseif {[regexp {^(sb_|uc_|hart_id_i$|rst_ni$|clk$)} $base]} {
        dict lappend sides north $name
      } else {
        lappend unplaced $name
      }
    }
  }
  l2slice {
    foreach name $ports {
      set base [lindex [bus_key $name] 0]
      if {[regexp {^(req|rsp)_} $base]} {
        dict lappend sides west $name
      } elseif {[regexp {^(fwd_|in_|mem_|clk$|rst_ni$|core_rst_ni$|slice_id_i$)} $base]} {
        dict lappend sides north $name
      } else {
        lappend unplaced $name
      }
    }
  }
  hub {
    # Slice i takes the i-th of N equal runs over the south edge and then the
    # north edge, both from left to right.
    set slices [port_width $ports fwd_valid_i]
    set cores [port_width $ports sb_irq_o]
    if {$slices < 1 || $cores < 1} { error "pins.tcl: hub without fwd_valid_i or sb_irq_o" }
    foreach name $ports {
      lassign [bus_key $name] base bit
      if {[regexp {^(mem_req_.*_o|mem_req_ready_i|mem_rsp_valid_i|mem_rsp_data_i)$} $base]} {
        dict lappend sides west $name
      } elseif {[regexp {^(io_|clk$|rst_ni$)} $base]} {
        dict lappend sides east $name
      } elseif {[regexp {^(fwd|in|mem)_} $base]} {
        set owner [expr {$bit / ([port_width $ports $base] / $slices)}]
        dict lappend sides slice$owner $name
      } elseif {[regexp {^sb_} $base]} {
        set owner [expr {$bit / ([port_width $ports $base] / $cores)}]
        if {$cores != $slices} { error "pins.tcl: hub with $cores cores and $slices slices" }
        dict lappend sides slice$owner $name
      } else {
        lappend unplaced $name
      }
    }
  }
  default { error "pins.tcl: no pin plan for $::env(DESIGN_NAME)" }
}
if {[llength $unplaced]} { error "pins.tcl: no side for [lsort -dictionary $unplaced]" }

# Placement
dict for {side names} $sides {
  if {[string match slice* $side]} continue
  place_side $side [pin_order $names] 0 [expr {$side in {east west} ? $die_h : $die_w}]
}
if {$::env(DESIGN_NAME) eq "hub"} {
  set run [expr {2.0 * $die_w / $slices}]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set names [pin_order [dict get $sides slice$slice]]
    set start [expr {$slice * $run}]
    set end [expr {$start + $run}]
    if {$end <= $die_w + 1e-6} {
      place_side south $names $start $end
    } elseif {$start >= $die_w - 1e-6} {
      place_side north $names [expr {$start - $die_w}] [expr {$end - $die_w}]
    } else {
      # A run that wraps takes the south part first
      set split [expr {int(round([llength $names] * ($die_w - $start) / $run))}]
      place_side south [lrange $names 0 [expr {$split - 1}]] $start $die_w
      place_side north [lrange $names $split end] 0 [expr {$end - $die_w}]
    }
  }
}
