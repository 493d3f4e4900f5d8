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
    set top_core  [expr {$die_h - $margin - $core_h}]
    set top_slice [expr {$die_h - $margin - $slice_h}]
    lappend places \
      u_core0  $core_x0  $margin    R0 \
      u_slice0 $slice_x0 $margin    R0 \
      u_core1  $core_x1  $margin    MY \
      u_slice1 $slice_x1 $margin    MY \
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

read_constraints 0
set_wire_estimates
global_placement -skip_io -density 0.5 -pad_left 2 -pad_right 2

# The placer spread the divider and the mux across the hub, and the divider's
# buffer then drove 150 um of wire. Both go beside the hub's clock pin.
set clock_pin [[$block findInst u_hub] findITerm clk]
set pin_box   [$clock_pin getBBox]
set hub_box   [[$block findInst u_hub] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set gap   [expr {[ord::microns_to_dbu 4.0]}]
switch [facing_side $hub_box [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] {
  east  { set pin_x [expr {[$hub_box xMax] + $gap}] }
  west  { set pin_x [expr {[$hub_box xMin] - $gap - [ord::microns_to_dbu 5.0]}] }
  north { set pin_y [expr {[$hub_box yMax] + $gap}] }
  south { set pin_y [expr {[$hub_box yMin] - $gap - [ord::microns_to_dbu 2.0]}] }
}
foreach name {u_div_reg u_div_clr u_div_inv u_div_buf u_clk_sel_inv u_clk_mux} {
  [$block findInst $name] setLocation $pin_x $pin_y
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
set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
if {[llength $phase_loads] > 0} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $phase_loads -location $location \
    -buffer_name u_div_phase_buf -net_name div_phase
}
insert_buffer -buffer_cell BUFx10_ASAP7_75t_R -net [get_nets -of_objects [get_pins u_clk_mux/Y]] \
  -location $location -buffer_name u_clk_mux_buf -net_name clk_uncore_mux

detailed_placement
check_placement
foreach name {u_div_reg u_div_buf u_clk_mux} {
  set box [[$block findInst $name] getBBox]
  puts [format "clock cell %-14s %9.3f %9.3f" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# ============================================================================
# Clock tree
# ============================================================================

# Without -no_insertion_delay the tree delays the divider with the top's
# registers to meet the partitions' internal latency, and the divided clock
# inherits that delay. The hand balance below aligns the pins instead.
# Non-default rules on the tree stopped later repair (ODB-0445).
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) 0] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay
detailed_placement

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

set out $::env(TOP_FLOORPLAN)
write_db      $out/floorplan.odb
write_guides  $out/floorplan.guide
write_def     $out/floorplan.def
write_verilog $out/floorplan.v
