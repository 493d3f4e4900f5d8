# ----------------------------------------------------------------------------
# pair.sdc : constraints of the judge check netlist
# ----------------------------------------------------------------------------

create_clock -name clk -period 300 [get_ports clk]
set_input_delay 50 -clock clk [get_ports pin_in]
set_output_delay 50 -clock clk [get_ports pin_out]
