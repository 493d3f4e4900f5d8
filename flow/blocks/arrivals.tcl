# ----------------------------------------------------------------------------
# arrivals.tcl : earliest and latest arrivals at a block's outputs
# ----------------------------------------------------------------------------

# write_timing_model keeps only the latest delay of each clock-to-output and
# feedthrough arc. These arrivals let min_view.py write the early copy that
# the top times hold with. Run after write_timing_model, since the derate
# and input delays are changed here.
proc write_arrivals {file} {
  set clock [lindex [all_clocks] 0]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set out [open $file w]

  # Every output an endpoint, even one that the budget leaves free
  set_output_delay 0 -clock $clock -add_delay [all_outputs]

  # Registers and memories to output
  set registers [all_registers -clock_pins]
  foreach bound {min max} {
    foreach edge {rise fall} {
      foreach path [find_timing_paths -from $registers -${edge}_to [all_outputs] -path_delay $bound \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        puts $out [format "clk %s %s %s %.5f" [get_full_name [$path pin]] $edge $bound \
                     [expr {[$path data_arrival_time] * 1e12}]]
      }
    }
  }

  # Input to output, from a zero input delay
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  foreach input [all_inputs -no_clocks] {
    foreach bound {min max} {
      foreach edge {rise fall} {
        foreach path [find_timing_paths -from $input -${edge}_to [all_outputs] -path_delay $bound \
                        -group_path_count 1000000 -endpoint_path_count 1] {
          puts $out [format "%s %s %s %s %.5f" [get_full_name $input] [get_full_name [$path pin]] \
                       $edge $bound [expr {[$path data_arrival_time] * 1e12}]]
        }
      }
    }
  }
  close $out
}
