# ----------------------------------------------------------------------------
# alpha.func.sdc : alpha partition constraints in mode func
# ----------------------------------------------------------------------------

# clock
create_clock -name clk -period 400 -waveform {0 200} [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ports
set_input_delay  -max 120 -clock clk [get_ports {in_i[*] thru_i rst_ni}]
set_input_delay  -min 30  -clock clk [get_ports {in_i[*] thru_i rst_ni}]
set_output_delay -max 90  -clock clk [get_ports {out_o[*] thru_o}]
set_output_delay -min -20 -clock clk [get_ports {out_o[*] thru_o}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {in_i[*] thru_i rst_ni tie_i}]
set_load 1.5 [all_outputs]

# through arc
set_max_delay 150 -from [get_ports thru_i] -to [get_ports thru_o]
set_min_delay 5   -from [get_ports thru_i] -to [get_ports thru_o]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
