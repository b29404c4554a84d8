# ============================================================================
# pg_netlist.tcl: routed netlist with supply pins, any level
# ============================================================================

source flow/$::env(LEVEL)/settings.tcl
read_db $::env(STAGE_INPUT)

# Fill cells hold no devices and are left out, as in the netlist without
# supplies, so that both list the same instances.
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(STAGE_OUTPUT).v
