# ============================================================================
# trg_top_b3.toml: sign-off configuration of the third base's top level
# ============================================================================

include = ["signoff/trg_top_b3.limits.toml", "$power_sources"]
design  = "build/trg_top_b3/design.json"

[files]
synth = "build/trg_top_b3/synth/netlist.v"
def   = "build/trg_top_b3/final.def"
gds   = "build/trg_top_b3/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trg_top.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/trg_top.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The flow's copies of the kit views: Liberty without the 0.04 ns pin slew
# limit, LEF with gate areas on the input pins (flow/trg_top/sram_views.tcl).
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/trg_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib   = { typical = "build/trg_top/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "trg_engine"
lef  = "build/trg_engine_b3/abstract.lef"
gds  = "build/trg_engine_b3/final.gds"
lib  = { slow = "build/trg_engine_b3/abstract_ss.lib", typical = "build/trg_engine_b3/abstract_tt.lib", fast = "build/trg_engine_b3/abstract_ff.lib" }

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's view limits these pins to 0.04 ns of slew, which no cell of the library drives at the slow corner, so they are held to the SDC's limit"

# ----------------------------------------------------------------------------
# Scan and resets
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["scan"]
reason = "test_mode bypasses the reset synchronizers, so the raw resets reach the registers in test"

# ----------------------------------------------------------------------------
# Clock-gate bench
# ----------------------------------------------------------------------------
# The main bench stays outside the design. This one binds a tap to every
# clock gate cell and checks each enable against the specification.

[[extra_bench]]
top      = "trg_gate_tb"
files    = ["build/trg_top_b3/src/tb/trg_gate_watch.sv", "build/trg_top_b3/src/tb/trg_model.sv",
            "build/trg_top_b3/src/tb/trg_tb.sv", "build/trg_top_b3/src/tb/trg_gate_tb.sv"]
inc      = ["build/trg_top_b3/src/rtl", "build/trg_top_b3/src/tb"]
plusargs = [
  "+test=idle +gates",
  "+test=arm_paths +gates",
  "+test=disarmed +gates",
  "+test=resets +start=subsystem +verilator+rand+reset+2 +gates",
  "+test=random +seed=1 +gates",
]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from its clk section to its axi_clk section; it is open while the launching clock is low, so the next section takes the bit half a cycle later in shift"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of both responses is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "the register port ignores the byte offset within a word and the protection attributes, as the interface specification states"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The specification takes each SRAM at 5 mW at full rate for the IR drop.

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# The chip's grid feeds the met5 straps at both ends, at the die edge. make
# writes these feed points from the routed layout (scripts/power_sources.py)
# before the IR check. Runs that read no layout take the empty file instead.
[vars]
power_sources = "build/trg_top_b3/power_sources.toml"
