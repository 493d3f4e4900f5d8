# ----------------------------------------------------------------------------
# floorplan.tcl : top floorplan, clock tree and planned routes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
set_thread_count $::env(NUM_CORES)

read_views
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

# ============================================================================
# Partition sizes and positions
# ============================================================================

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no view of master $name" }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Snap up to the common grid of sites (0.054) and M4/M5 tracks (0.048)
proc snap {value} { expr {ceil($value / 0.432 - 1e-9) * 0.432} }

lassign [master_size core]    core_w  core_h
lassign [master_size l2slice] slice_w slice_h
lassign [master_size hub]     hub_w   hub_h

set channel $::env(CHANNEL_WIDTH)
set margin  $::env(DIE_MARGIN)
set row_h   [expr {max($core_h, $slice_h)}]

# Each instance as {name x y orientation}, x and y the lower-left corner
set places {}
switch $::env(ARRANGEMENT) {
  quadrants {
    set half_w [expr {$margin + $core_w + $channel + $slice_w}]
    set die_w  [snap [expr {max(2 * $half_w + $channel, $hub_w + 2 * $margin)}]]
    set die_h  [snap [expr {2 * ($margin + $row_h + $channel) + $hub_h}]]
    set core_x0  $margin
    set slice_x0 [expr {$margin + $core_w + $channel}]
    set core_x1  [expr {$die_w - $margin - $core_w}]
    set slice_x1 [expr {$core_x1 - $channel - $slice_w}]
    # Each slice lines up with its core's edge toward the hub, so a slice
    # lower than its core adds no length to its hub channel.
    set top_core  [expr {$die_h - $margin - $core_h}]
    set top_slice [expr {$die_h - $margin - $row_h}]
    set low_slice [expr {$margin + $row_h - $slice_h}]
    lappend places \
      u_core0  $core_x0  $margin    R0 \
      u_slice0 $slice_x0 $low_slice R0 \
      u_core1  $core_x1  $margin    MY \
      u_slice1 $slice_x1 $low_slice MY \
      u_core2  $core_x0  $top_core  MX \
      u_slice2 $slice_x0 $top_slice MX \
      u_core3  $core_x1  $top_core  R180 \
      u_slice3 $slice_x1 $top_slice R180 \
      u_hub [expr {($die_w - $hub_w) / 2}] [expr {$margin + $row_h + $channel}] R0
  }
  row {
    set slice_x [expr {$margin + $core_w + $channel}]
    set die_w [snap [expr {$slice_x + max($slice_w, $hub_w) + $margin}]]
    set die_h [snap [expr {$margin + $row_h + $channel + $hub_h + $margin}]]
    lappend places \
      u_core0  $margin   $margin R0 \
      u_slice0 $slice_x  $margin R0 \
      u_hub    $slice_x  [expr {$margin + $row_h + $channel}] R0
  }
  default { error "unknown arrangement $::env(ARRANGEMENT)" }
}

# ============================================================================
# Die, rows and tracks
# ============================================================================

set inset 2.16
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $inset $inset [expr {$die_w - $inset}] [expr {$die_h - $inset}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ============================================================================
# Partition placement
# ============================================================================

# place_macro snaps each copy, mirrored ones included, so that its pins
# land on the top's tracks.
foreach {name x y orientation} $places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "instance %-9s %-5s %9.3f %9.3f %9.3f %9.3f" $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts [format "die %.3f x %.3f" $die_w $die_h]

# ============================================================================
# Clock root
# ============================================================================

# The root goes beside the hub's clock pin at the hub's mid-height. Each
# branch forks there to one spot in the channel below the hub and one in
# the channel above it, so that no clock wire runs east-west over the hub,
# where M2, M4 and M6 are blocked.
set hub_box  [[$block findInst u_hub] getBBox]
set hub_x0   [ord::dbu_to_microns [$hub_box xMin]]
set hub_y0   [ord::dbu_to_microns [$hub_box yMin]]
set hub_x1   [ord::dbu_to_microns [$hub_box xMax]]
set hub_y1   [ord::dbu_to_microns [$hub_box yMax]]
set pin_box  [[[$block findInst u_hub] findITerm clk] getBBox]
set pin_x    [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_gap 4.0
if {abs($pin_x - $hub_x1) < 0.5} {
  set root_side east
  set root_x [expr {$hub_x1 + $root_gap}]
} elseif {abs($pin_x - $hub_x0) < 0.5} {
  set root_side west
  set root_x [expr {$hub_x0 - $root_gap - 5.0}]
} else {
  error "the hub's clock pin is not on its east or west edge"
}
set root_y    [expr {($hub_y0 + $hub_y1) / 2}]
set hub_mid_y $root_y
set south_y   [expr {$hub_y0 - $channel / 2}]
set north_y   [expr {$hub_y1 + $channel / 2}]
puts [format "clock root %s %.3f %.3f, branch spots at %.3f and %.3f" $root_side $root_x $root_y $south_y $north_y]

# ============================================================================
# Top pins
# ============================================================================

source [file join [file dirname [info script]] pins.tcl]

# ============================================================================
# Taps and power grid
# ============================================================================

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
source $::env(PDN_TCL)

# ============================================================================
# Top cells
# ============================================================================

# The constraints are read once, after the clock is built. Read before
# and again after, with the I/O delays on other clocks the second time,
# they aborted OpenROAD (ORD-2018).
set_wire_estimates
global_placement -skip_io -density 0.5 -pad_left 2 -pad_right 2

proc place_at {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# insert_buffer numbers the names it is given, and later steps look the
# clock cells and nets up by their plain names. The new net lies on the
# load side or, for -net on a cell's output, on the driver side.
proc add_buffer {cell name net_name args} {
  set inst [insert_buffer -buffer_cell $cell -buffer_name $name -net_name ${net_name}_feed {*}$args]
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  $inst rename $name
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[string match ${net_name}_feed* [$input getName]]} { $input rename ${net_name}_feed }
  $output rename $net_name
}

proc pin_y {pin} {
  set box [[[ord::get_db_block] findITerm $pin] getBBox]
  ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Divider, mux and select at the root
set root_cells {u_div_reg u_div_clr u_div_inv u_div_buf u_div_run_q0 u_div_run_q1 u_div_rst_or
                u_clk_sel_inv u_clk_mux}
foreach name $root_cells { place_at $name $root_x $root_y }

# The rest of the top's logic drives every partition. Placed in the channel
# below the hub, its Steiner trunks run along that channel. At the hub's
# height their repeaters landed on both sides of the hub, and the wire
# between them crossed it where the router has no horizontal track.
set top_registers {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst getName] in $root_cells} continue
  place_at [$inst getName] $root_x $south_y
  if {[string match DFF* [[$inst getMaster] getName]]} { lappend top_registers [$inst getName] }
}

# The divider's output also feeds the phase logic, whose wires to every core
# loaded it with 40 fF. A buffer beside it takes those loads off the clock
# path. The mux drove 25 fF of wire to the tree's root, so a strong buffer
# beside it drives that wire instead.
set phase_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins u_div_reg/QN]] -filter "direction == input"] {
  if {![string match u_div_inv/* [get_full_name $pin]] && ![string match u_div_clr/* [get_full_name $pin]]} {
    lappend phase_loads $pin
  }
}
set root [list $root_x $root_y]
if {[llength $phase_loads] > 0} {
  add_buffer BUFx4_ASAP7_75t_R u_div_phase_buf div_phase -load_pins $phase_loads -location $root
}
add_buffer BUFx10_ASAP7_75t_R u_clk_mux_buf clk_uncore_root -net [get_nets -of_objects [get_pins u_clk_mux/Y]] \
  -location $root

# ============================================================================
# Clock branches
# ============================================================================

# One root buffer ends the trunk from clk_core. The core branch leaves it
# through its own buffer, ahead of which balance.tcl puts the delay chain
# that matches the uncore branch.
add_buffer BUFx12_ASAP7_75t_R u_clk_root clk_root -net [get_nets clk_core] -location $root

set core_loads {}
set core_pins {}
foreach cell [get_cells -filter "ref_name == core" *] { lappend core_pins [get_full_name $cell]/clk }
foreach name $top_registers {
  if {[get_full_name [get_nets -of_objects [get_pins $name/CLK]]] eq "clk_root"} { lappend core_loads $name/CLK }
}
add_buffer BUFx12_ASAP7_75t_R u_clk_core_root clk_core_root -load_pins [get_pins [concat $core_pins $core_loads]] \
  -location $root

set uncore_pins {}
foreach cell [get_cells -filter "ref_name == l2slice || ref_name == hub" *] {
  lappend uncore_pins [get_full_name $cell]/clk
}

# The top's registers and the forwarded clock hang on a local fork of each
# branch, so that each branch's root sees the same load toward its south
# and north forks.
set uncore_loads {}
foreach name $top_registers {
  if {[get_full_name [get_nets -of_objects [get_pins $name/CLK]]] eq "clk_uncore_root"} { lappend uncore_loads $name/CLK }
}
if {[llength [get_cells -quiet u_uc_clk_o_buf]]} { lappend uncore_loads u_uc_clk_o_buf/A }
if {[llength $core_loads]} {
  add_buffer BUFx12_ASAP7_75t_R u_clk_core_local clk_core_local -load_pins [get_pins $core_loads] -location $root
}
if {[llength $uncore_loads]} {
  add_buffer BUFx12_ASAP7_75t_R u_clk_uncore_local clk_uncore_local -load_pins [get_pins $uncore_loads] \
    -location [list $root_x $south_y]
}

# The forwarded clock's buffer sits at its chip pin, and a repeater below
# the hub's near corner keeps the long wire to it in the channel.
if {[llength [get_cells -quiet u_uc_clk_o_buf]]} {
  lassign [[$block findBTerm uc_clk_o] getFirstPinLocation] found port_x port_y
  set port_x [ord::dbu_to_microns $port_x]
  set port_y [ord::dbu_to_microns $port_y]
  place_at u_uc_clk_o_buf [expr {min(max($port_x, $inset + 1.0), $die_w - $inset - 2.0)}] \
    [expr {min(max($port_y, $inset + 1.0), $die_h - $inset - 1.0)}]
  set corner_x [expr {$port_x < ($hub_x0 + $hub_x1) / 2 ? $hub_x0 - $root_gap - 2.0 : $hub_x1 + $root_gap}]
  add_buffer BUFx12_ASAP7_75t_R u_clk_forward clk_forward -load_pins [get_pins u_uc_clk_o_buf/A] \
    -location [list $corner_x $south_y]
}

# Each branch forks below and above the hub, midway between the outermost
# pins of its group. The tree builder skipped nets whose driver was a
# clock buffer (CTS-0105) and split the others into single-sink clones, so
# the nine partition pins are fanned out here by hand and balanced by the
# symmetry of the quadrants.
proc pin_x {pin} {
  set box [[[ord::get_db_block] findITerm $pin] getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach {branch pins} [list core $core_pins uncore $uncore_pins] {
  foreach {spot y below} [list south $south_y 1 north $north_y 0] {
    set group {}
    set xs {}
    foreach pin $pins {
      if {[pin_y $pin] < $hub_mid_y == $below} {
        lappend group $pin
        lappend xs [pin_x $pin]
      }
    }
    if {[llength $group] == 0} continue
    set fork_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    add_buffer BUFx12_ASAP7_75t_R u_clk_${branch}_$spot clk_${branch}_$spot -load_pins [get_pins $group] \
      -location [list $fork_x $y]
  }
}

detailed_placement
check_placement
foreach name {u_clk_root u_div_reg u_clk_mux u_clk_core_root u_clk_core_south u_clk_uncore_south} {
  set box [[$block findInst $name] getBBox]
  puts [format "clock cell %-18s %9.3f %9.3f" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# ============================================================================
# Clock balance
# ============================================================================

read_constraints 1
source [file join [file dirname [info script]] balance.tcl]
check_placement
save_stage floorplan_cts

# ============================================================================
# Planned routes
# ============================================================================

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(TOP_REPORTS)/floorplan_congestion.rpt

# ============================================================================
# Clock plan report and outputs
# ============================================================================

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $::env(TOP_REPORTS)/floorplan_latency.$corner.rpt
}
set channel_report $::env(TOP_REPORTS)/floorplan_channels.rpt
source [file join [file dirname [info script]] channels.tcl]

set out $::env(TOP_FLOORPLAN)
write_db      $out/floorplan.odb
write_guides  $out/floorplan.guide
write_def     $out/floorplan.def
write_verilog $out/floorplan.v
