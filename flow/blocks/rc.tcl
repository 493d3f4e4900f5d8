# ----------------------------------------------------------------------------
# rc.tcl : layer RC with clock wires estimated on M5
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, at about 19 ohm/um.
set_wire_rc -clock -layer M5
