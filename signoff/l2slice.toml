# ----------------------------------------------------------------------------
# l2slice.toml : l2slice block sign-off from its ORFS run
# ----------------------------------------------------------------------------

include = "signoff/l2slice.limits.toml"
name    = "l2slice-$arrangement-$label"
design  = "$design"

[vars]
arrangement = "cluster_a2"
variant     = "p850/baseline-s1"
label       = "p850-baseline-s1"
design      = "designs/l2slice.json"

[files]
synth = "build/$arrangement/$variant/blocks/l2slice/results/asap7/l2slice/base/1_2_yosys.v"
odb   = "build/$arrangement/$variant/views/l2slice.odb"
gds   = "build/$arrangement/$variant/views/l2slice.gds"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]
