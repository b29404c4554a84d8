# trg_top_b3.limits.toml: the specification's limits for the trigger subsystem top level of the third base, on a smaller die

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
period_ns      = 9.259
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 18.518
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

# outline limit for die cost of the third base: a 4:3 die of at most 5.00 mm2
[[goal]]
figure = "die_area_um2"
max    = 5000000

# throughput and latency from the testbench workload
[[goal]]
figure = "bench_throughput_msps"
min    = 108.0

[[goal]]
figure = "bench_latency_cycles"
max    = 8
