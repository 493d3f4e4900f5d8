# ----------------------------------------------------------------------------
# core.toml : core block sign-off from its ORFS run
# ----------------------------------------------------------------------------

include = "signoff/core.limits.toml"
name    = "core-$arrangement-$label"
design  = "$design"

[vars]
arrangement = "cluster_a2"
variant     = "p850/baseline-s1"
label       = "p850-baseline-s1"
design      = "designs/core.json"

[files]
synth = "build/$arrangement/$variant/blocks/core/results/asap7/core/base/1_2_yosys.v"
odb   = "build/$arrangement/$variant/views/core.odb"
gds   = "build/$arrangement/$variant/views/core.gds"

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x25"
model = ["rtl/models/fakeram7_64x25.sv"]
