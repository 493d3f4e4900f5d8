# ----------------------------------------------------------------------------
# l2slice.limits.toml : l2slice block limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 14000

[timing]
max_delay_ns = 0.5

[[timing.clock]]
name           = "*"
period_ns      = 0.85
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name      = "*"
input_ns  = [0.02, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2
