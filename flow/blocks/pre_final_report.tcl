# ----------------------------------------------------------------------------
# pre_final_report.tcl : resistance of M8 and M9
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021) once anything is drawn there. Values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
