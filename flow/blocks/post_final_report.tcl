# ----------------------------------------------------------------------------
# post_final_report.tcl : timing with the SPEF read at each corner
# ----------------------------------------------------------------------------

# The stock report reads the SPEF once for every corner, which leaves the
# fast corner's hold a few ps off sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(BLOCKS_DIR)/report.tcl
corner_report $::env(REPORTS_DIR)/6_final_corners.rpt
report_design_area
