# ----------------------------------------------------------------------------
# placeholder.sdc : development constraints of a cluster master
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Ports
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load 2.0 $outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 200 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 200 $outputs
set_output_delay {*}$outside -min 0 $outputs
