# ----------------------------------------------------------------------------
# jitter.tcl : the placement seed
# ----------------------------------------------------------------------------

# The global placer of this flow has no seed, and OR_SEED reaches only the
# detailed router. A seed above 1 moves every standard cell of the global
# placement by a random offset of up to PLACE_JITTER_UM in x and y, drawn
# from the seed, before repair and legalisation. Seed 1 leaves the placement
# as the placer made it.
set seed $::env(PLACE_SEED)
if {$seed > 1} {
  expr {srand($seed)}
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(PLACE_JITTER_UM)]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + round((2.0 * rand() - 1.0) * $reach)}]
    set y [expr {$y + round((2.0 * rand() - 1.0) * $reach)}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    incr moved
  }
  puts "jitter: seed $seed moved $moved cells by up to $::env(PLACE_JITTER_UM) um"
}
