# trg_top_g125_eco3.limits.toml: the specification's limits for the trigger subsystem top level of the 125 MHz speed grade after ECO 3 (the reset of the table strobes), the same as trg_top_g125's

kind = "block"
kit  = "sky130hd"

# twice the top level's own estimate of 19,000 cells
cells = 38000

[limits]
ir_drop_pct = 2.0          # share of the 3% rail budget at the top level

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["scan"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.3]

# port budgets, functional mode
[[timing.port]]
name      = "samp_*"
modes     = ["func"]
input_ns  = [0.0, 3.7]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "trig_*"
modes     = ["func"]
output_ns = [0.0, 4.6]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "arm_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# scan outputs in functional mode: a fifth of the period
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 20

# every other port in functional mode: drivers and loads, clocks and resets included
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# every port in scan shift: a fifth of the 50 ns period, 10 ns
[[timing.port]]
name       = "*"
modes      = ["scan"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 20

# outline limit for die cost
[[goal]]
figure = "die_area_um2"
max    = 6000000

# the outline of the 108 MHz part, 2817.04 x 2116.16 um, so the faster part is a drop-in
[[goal]]
figure = "die_area_um2"
min    = 5961000
max    = 5961700

# throughput and latency from the testbench workload
[[goal]]
figure = "bench_throughput_msps"
min    = 125.0

[[goal]]
figure = "bench_latency_cycles"
max    = 8
