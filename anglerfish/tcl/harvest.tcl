# ----------------------------------------------------------------------------
# harvest.tcl : achieved boundary figures of a routed master
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] ports.tcl]
source $::env(ANGLERFISH_JOB)

::anglerfish::read_libraries $job(liberty)
read_db $job(odb)
::anglerfish::check_linked
read_spef $job(spef)

# SRAMs and other hard macros are no clock-tree sinks
set macros $job(macros)
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend macros [$master getName] }
    }
}

set ::clock_tree_built 1
read_sdc $job(sdc)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Slack against the SDC as written, derate included
set budget [::anglerfish::ports::measure $job(clock_port) $macros $job(scratch)]

# Figures without derate
unset_timing_derate
set figures [::anglerfish::ports::measure $job(clock_port) $macros $job(scratch)]

::anglerfish::write_json $job(output) [::anglerfish::jobj [list budget $budget figures $figures]]
