# ----------------------------------------------------------------------------
# hub.toml : hub block sign-off from its ORFS run
# ----------------------------------------------------------------------------

include = "signoff/hub.limits.toml"
name    = "hub-$arrangement-$label"
design  = "$design"

[vars]
arrangement = "cluster_a2"
variant     = "p850/baseline-s1"
label       = "p850-baseline-s1"
design      = "designs/hub.json"

[files]
synth = "build/$arrangement/$variant/blocks/hub/results/asap7/hub/base/1_2_yosys.v"
odb   = "build/$arrangement/$variant/views/hub.odb"
gds   = "build/$arrangement/$variant/views/hub.gds"

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]
