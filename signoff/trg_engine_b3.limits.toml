# trg_engine_b3.limits.toml: the specification's limits for the trigger engine partition of the third base, the same as trg_engine's

kind = "block"
kit  = "sky130hd"

# twice the partition's own estimate of 19,000 cells
cells = 38000

[limits]
ir_drop_pct = 1.0          # share of the 3% rail budget inside the partition

[routing]
top_layer        = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 9.259
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["scan"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.3]
