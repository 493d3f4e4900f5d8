# ----------------------------------------------------------------------------
# pdn.tcl : top power grid joining the partitions' rails
# ----------------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partitions and the highest layer of their supply pins
set tech [ord::get_db_tech]
set partitions {}
set rail_level 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend partitions [$inst getName]
  foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      set rail_level [expr {max($rail_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$rail_level == 0} { error "partitions have no VDD pins" }
set rail_layer  [[$tech findRoutingLayer $rail_level] getName]
set strap_layer [[$tech findRoutingLayer [expr {$rail_level + 1}]] getName]

# The straps cross the partitions one layer above their rails, which the
# partition must leave free.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq $strap_layer} {
      puts "WARNING: [$master getName] obstructs $strap_layer, so the straps miss its rails on $rail_layer"
      break
    }
  }
}

# Channel rows and straps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
if {$strap_layer ne "M6"} {
  add_pdn_stripe -grid top -layer $strap_layer -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
  # V6 cuts at the default pitch break the deck's spacing rule.
  add_pdn_connect -grid top -layers [list M6 $strap_layer] -cut_pitch {0.34 0.08}
}

# Partition rails
define_pdn_grid -macro -instances $partitions -name partitions -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid partitions -layers [list $rail_layer $strap_layer] -cut_pitch {0.34 0.08}

pdngen
