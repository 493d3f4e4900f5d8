# ----------------------------------------------------------------------------
# pre_floorplan.tcl : fanout limit of the block's own buffering
# ----------------------------------------------------------------------------

# The floorplan writes the constraints that every later stage reads, so the
# limit set here holds for repair_design at placement and global route. In
# the slice the logic sits in channels between the SRAMs, where one buffer
# drove 112 sinks: global route estimated 243 ps of slew at the far sinks and
# extraction gave 396 ps, against the 320 ps limit.
set_max_fanout $::env(BLOCK_MAX_FANOUT) [current_design]
puts "pre_floorplan: max fanout $::env(BLOCK_MAX_FANOUT)"
