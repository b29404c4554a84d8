# ============================================================================
# trg_engine_b3.toml: sign-off configuration of the third base's partition
# ============================================================================

include = ["signoff/trg_engine_b3.limits.toml", "$power_sources"]
design  = "build/trg_engine_b3/design.json"

[files]
synth = "build/trg_engine_b3/synth/netlist.v"
def   = "build/trg_engine_b3/final.def"
gds   = "build/trg_engine_b3/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trg_engine.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/trg_engine.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top's side of every port has 60% of the period (5.5 ns in function,
# 30 ns in scan shift), driven by buf_4 and loaded with 20 fF.

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name       = "*"
modes      = ["scan"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched in the layout; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's reset arrives synchronized from the top, whose reset synchronizers take test_mode, and its clock gates are at the top, so nothing inside reads the pin; it stays in the fixed port list of the partition"

# ----------------------------------------------------------------------------
# Macros of the bench
# ----------------------------------------------------------------------------
# The partition is tested where it stands, so the top's SRAMs are simulated
# by their model.

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The partition is fed only where the top's met5 straps via down to its met4
# straps. make writes these feed points for each of the four positions
# (build/trg_engine_b3/power_sources/) and includes the one with the longest
# met4 run from a feed point. Runs that read no layout take the empty file.

[vars]
power_sources = "build/trg_engine_b3/power_sources.toml"
