# ----------------------------------------------------------------------------
# demand.tcl : boundary figures of a synthesized master
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ports.tcl]
source $::env(ANGLERFISH_JOB)

::anglerfish::read_libraries $job(liberty)
read_verilog $job(netlist)
link_design $job(master)
::anglerfish::check_linked

set ::clock_tree_built 0
read_sdc $job(sdc)

# Ideal clocks and no derate, whatever the SDC asks for
foreach clock [all_clocks] {
    if {[$clock is_propagated]} { unset_propagated_clock $clock }
}
unset_timing_derate

set figures [::anglerfish::ports::measure $job(clock_port) $job(macros) $job(scratch)]
::anglerfish::write_json $job(output) [::anglerfish::jobj [list figures $figures]]
