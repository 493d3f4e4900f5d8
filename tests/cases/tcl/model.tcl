# ----------------------------------------------------------------------------
# model.tcl : Liberty abstract of one partition at one corner
# ----------------------------------------------------------------------------

foreach lib $::env(CASE_LIBERTY) { read_liberty $lib }
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_MASTER)

create_clock -name clk -period 400 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 1.5 [all_outputs]

write_timing_model -library_name $::env(CASE_MASTER) -cell_name $::env(CASE_MASTER) $::env(CASE_OUTPUT)
