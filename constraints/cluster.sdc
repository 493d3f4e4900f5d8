# ----------------------------------------------------------------------------
# cluster.sdc : top constraints of the test chip
# ----------------------------------------------------------------------------

# A mode sources constraints/modes/<mode>.sdc after this file. Times in ps,
# loads in fF.

# The run driver gives the arrangement's period in CLK_CORE_PERIOD; a
# caller may also set ::clk_core_period before sourcing this file.
if {![info exists ::clk_core_period]} {
  if {[info exists ::env(CLK_CORE_PERIOD)]} {
    set ::clk_core_period $::env(CLK_CORE_PERIOD)
  } else {
    set ::clk_core_period 850.0
  }
}
set clk_core_period $::clk_core_period

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk_core -period $clk_core_period [get_ports clk_core]

# ============================================================================
# Divided clock
# ============================================================================

# A generated clock on the divider register's own output crashes the tree
# builder, so clk_div2 sits on the buffer after it.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_div_buf/Y]

# ============================================================================
# Uncore clock
# ============================================================================

# Generated clocks on the mux output survived case analysis and reached
# every uncore pin in both modes, so they sit on the mux inputs.
# The tree builder stops on them (CTS-0114), so a flow holds them back with
# ::clock_tree_built set to 0 until the tree is built.
if {![info exists ::clock_tree_built] || $::clock_tree_built} {
  create_generated_clock -name clk_uncore -combinational \
    -source [get_ports clk_core] \
    [get_pins u_clk_mux/B1]
  create_generated_clock -name clk_uncore_half -combinational \
    -source [get_pins u_div_buf/Y] -master_clock clk_div2 \
    [get_pins u_clk_mux/A1]
  set_clock_groups -physically_exclusive -group clk_uncore -group clk_uncore_half
}

# ============================================================================
# Margins
# ============================================================================

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold  10.0 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Chip memory and I/O ports
# ============================================================================

# The outside memory and I/O devices run on the uncore clock forwarded at
# uc_clk_o, so their delays refer to that pin, once for each mode's uncore
# clock. Case analysis leaves one of the two at the pin in each mode, and
# the other mode's delays launch and capture nothing. While the mux clocks
# are held back, clk_core and clk_div2 reach the pin in their place.
# Assumed device and board figures (ps):
#   clock-to-out 40 to 120, setup 50, hold 30,
#   board flight 90 to 110 for uc_clk_o and for every data pin.
set io_clocks [expr {[info exists ::clock_tree_built] && !$::clock_tree_built
  ? {clk_core clk_div2} : {clk_uncore clk_uncore_half}}]
set io_pin [get_ports uc_clk_o]

set chip_inputs  [get_ports -filter "direction == input"  {mem_* io_*}]
set chip_outputs [get_ports -filter "direction == output" {mem_* io_*}]

set add {}
foreach clock $io_clocks {
  set_input_delay  -clock $clock -reference_pin $io_pin -max 340.0 {*}$add $chip_inputs
  set_input_delay  -clock $clock -reference_pin $io_pin -min 220.0 -add_delay $chip_inputs
  set_output_delay -clock $clock -reference_pin $io_pin -max  70.0 {*}$add $chip_outputs
  set_output_delay -clock $clock -reference_pin $io_pin -min -50.0 -add_delay $chip_outputs
  set add -add_delay
}

# ============================================================================
# Resets, mode select and phase
# ============================================================================

# The reset and select drivers and the phase receiver run on clk_core.
# Against the bare clock port every input missed hold by the whole
# insertion delay, so the delays refer to a core clock pin, as for a
# deskewed clock.
set io_reference [get_pins u_core0/clk]
# Timed flat, u_core0/clk is a hierarchical pin, and OpenSTA crashes on a
# hierarchical reference pin. The first leaf load on its net stands in.
if {[get_property $io_reference is_hierarchical]} {
  set loads [get_pins -of_objects [get_nets u_core0/clk] -filter "direction == input"]
  set io_reference [lindex [lsort [lmap pin $loads { get_full_name $pin }]] 0]
  set io_reference [get_pins $io_reference]
}
set misc_inputs [get_ports {rst_core_ni rst_uncore_ni half_sel}]

set_input_delay  -clock clk_core -reference_pin $io_reference -max [expr {0.30 * $clk_core_period}] $misc_inputs
set_input_delay  -clock clk_core -reference_pin $io_reference -min [expr {0.15 * $clk_core_period}] $misc_inputs
set_output_delay -clock clk_core -reference_pin $io_reference -max [expr {0.30 * $clk_core_period}] [get_ports uc_phase_o]
set_output_delay -clock clk_core -reference_pin $io_reference -min 0.0                              [get_ports uc_phase_o]

# ============================================================================
# Pin electrical
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $chip_inputs $misc_inputs]
set_load 4.0 [all_outputs]
