# ----------------------------------------------------------------------------
# synth.tcl : top synthesis with the masters as black boxes
# ----------------------------------------------------------------------------

yosys -import

set top     $::env(DESIGN_NAME)
set masters {core l2slice hub}
set netlist $::env(TOP_NETLIST)

# Cells and sources
foreach lib $::env(WC_NLDM_LIB_FILES) { read_liberty -lib -ignore_miss_func $lib }

set blackboxes {}
foreach master $masters { lappend blackboxes --blackboxed-module $master }
read_slang -D SYNTHESIS --top $top {*}$blackboxes {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# The master views carry no parameters, so the instances must carry none.
foreach cell [tee -q -s result.string select -list t:core t:l2slice t:hub] {
  set names [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump $cell]]
  foreach {match name} $names { setparam -unset $name $cell }
}

# Generic synthesis and mapping
synth -top $top -flatten
opt_clean -purge

set seq_lib [lsearch -inline -glob $::env(WC_NLDM_LIB_FILES) *SEQ*]
dfflibmap -liberty $seq_lib -dont_use *x1p* -dont_use DFFHQx4*
set abc_libs {}
foreach lib $::env(WC_NLDM_LIB_FILES) { lappend abc_libs -liberty $lib }
abc {*}$abc_libs -dont_use *xp33* -dont_use *x1p*
opt_clean -purge

# Constants and netlist
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
splitnets -ports
opt_clean -purge
check -assert -noinit
stat
write_verilog -noattr -noexpr -nohex -nodec $netlist
