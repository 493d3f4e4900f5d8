# ----------------------------------------------------------------------------
# top.sdc : forwarded-clock case constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 400 -waveform {0 200} [get_ports clk_core]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_div_reg/QN]

# As in the chip, the uncore clocks sit on the mux inputs
create_generated_clock -name clk_uncore -combinational \
  -source [get_ports clk_core] \
  [get_pins u_clk_mux/B1]
create_generated_clock -name clk_uncore_half -combinational \
  -source [get_pins u_div_reg/QN] -master_clock clk_div2 \
  [get_pins u_clk_mux/A1]
set_clock_groups -physically_exclusive -group clk_uncore -group clk_uncore_half

# ============================================================================
# Ports timed at the forwarded clock pin
# ============================================================================

# Each clock has its own values, so that the one kept can be told apart
set reference [get_ports uc_clk_o]

set_input_delay  -clock clk_uncore      -reference_pin $reference -max 110.0            [get_ports din]
set_input_delay  -clock clk_uncore      -reference_pin $reference -min  21.0            [get_ports din]
set_input_delay  -clock clk_uncore_half -reference_pin $reference -max 150.0 -add_delay [get_ports din]
set_input_delay  -clock clk_uncore_half -reference_pin $reference -min  33.0 -add_delay [get_ports din]

set_output_delay -clock clk_uncore      -reference_pin $reference -max  80.0            [get_ports dout]
set_output_delay -clock clk_uncore      -reference_pin $reference -min  12.0            [get_ports dout]
set_output_delay -clock clk_uncore_half -reference_pin $reference -max 120.0 -add_delay [get_ports dout]
set_output_delay -clock clk_uncore_half -reference_pin $reference -min  17.0 -add_delay [get_ports dout]

# ============================================================================
# Mode select
# ============================================================================

# A plain delay with no reference pin
set_input_delay 40.0 -clock clk_core [get_ports half_sel]

# ============================================================================
# Loads
# ============================================================================

set_load 2 [all_outputs]
