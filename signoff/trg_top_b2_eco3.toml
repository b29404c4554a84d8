# ============================================================================
# trg_top_b2_eco3.toml: sign-off configuration of the ECO 3 top on the ECO 2 top
# ============================================================================

include = ["signoff/trg_top_b2_eco3.limits.toml", "$power_sources"]
design  = "build/trg_top_b2_eco3/design.json"

[files]
synth = "build/trg_top_b2_eco3/synth/netlist.v"
def   = "build/trg_top_b2_eco3/final.def"
gds   = "build/trg_top_b2_eco3/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Metal-only change on the routed ECO 2 top: every cell of the change is a
# spare of the second base, so the cells, their places and the fill stay as
# they are, and no clock net changes.

[frozen]
start  = "build/trg_top_b2_eco2/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]
reason = "ECO 3 connects spare cells of the second base with new wires on met1 to met4, so the base layers, the supply straps on met5 and their vias stay unchanged; it takes no flop and changes no clock net"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Every net whose pins change is routed again, and no other: the router
# works on a copy in which the other nets are fixed shapes. The ECO stage
# lists 18 changed nets (build/trg_top_b2_eco3/eco.nets.txt).
[[goal]]
figure = "nets_rerouted"
max    = 18

# The committed list of used spares of ECO 2 and ECO 3, which the spare
# check reads, must be the one that this build wrote.
[[rebuilt]]
committed = "flow/trg_top_b2_eco3/spares_used.txt"
built     = "build/trg_top_b2_eco3/spares_used.txt"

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
lef  = "build/trg_engine_b2/abstract.lef"
gds  = "build/trg_engine_b2/final.gds"
lib  = { slow = "build/trg_engine_b2/abstract_ss.lib", typical = "build/trg_engine_b2/abstract_tt.lib", fast = "build/trg_engine_b2/abstract_ff.lib" }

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
files    = ["build/trg_top_b2_eco3/src/tb/trg_gate_watch.sv", "build/trg_top_b2_eco3/src/tb/trg_model.sv",
            "build/trg_top_b2_eco3/src/tb/trg_tb.sv", "build/trg_top_b2_eco3/src/tb/trg_gate_tb.sv"]
inc      = ["build/trg_top_b2_eco3/src/rtl", "build/trg_top_b2_eco3/src/tb"]
plusargs = [
  "+test=idle +gates",
  "+test=arm_paths +gates",
  "+test=disarmed +gates",
  "+test=resets +start=subsystem +verilator+rand+reset+2 +gates",
  "+test=random +seed=1 +gates",
]

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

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
power_sources = "build/trg_top_b2_eco3/power_sources.toml"
