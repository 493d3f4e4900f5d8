# ----------------------------------------------------------------------------
# repeater_map.tcl : top cell positions of a routed top
# ----------------------------------------------------------------------------

read_db $::env(MAP_ODB)
set block [ord::get_db_block]
set out [open $::env(MAP_OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "*TAPCELL*" $master] || [string match "*FILLER*" $master] || [string match "*DECAP*" $master]} {
    continue
  }
  set kind other
  foreach {pattern label} {u_core* partition u_slice* partition u_hub partition wire* wire hold* hold rebuffer* rebuffer} {
    if {[string match $pattern $name]} { set kind $label; break }
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
