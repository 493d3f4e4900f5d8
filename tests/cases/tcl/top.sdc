# ----------------------------------------------------------------------------
# top.sdc : top constraints of the four-partition case
# ----------------------------------------------------------------------------

# clocks
create_clock -name clk_core -period 400 -waveform {0 200} [get_ports clk_core]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_div_reg/QN]

# chip ports
set_input_delay  40 -clock clk_core [get_ports {din[*] dthru rst_ni}]
set_output_delay 40 -clock clk_core [get_ports {dout[*] tho}]
set_load 2 [all_outputs]
