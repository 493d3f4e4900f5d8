# ----------------------------------------------------------------------------
# pre_cts.tcl : detach SRAM clock pins from the tree builder
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of the registers. Their clock pins are taken off here and hung on the
# register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins detached"
