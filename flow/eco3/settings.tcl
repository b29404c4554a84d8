# ============================================================================
# settings.tcl: ECO 3 settings shared by its two levels
# ============================================================================
# Each ECO 3 level sources its base's settings and then this file.

# ----------------------------------------------------------------------------
# Registers of the change
# ----------------------------------------------------------------------------

# The four registers that drive port 0 of the macros or the table and
# recognizer gates' enables (specification section 3.2)
set eco_registers {
    u_regs.table_strobe
    u_regs.table_write
    u_regs.table_window
    u_arm_matrix.recognizer_enable
}
# Each is a scan flop with a clear pin at the base
set clear_flop_pattern  sky130_fd_sc_hd__sdfrtp_*

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# The AND of the next state and the reset is a spare NAND2 and inverter of
# one group, taken within this distance of its flop, since the inverter
# drives the wire to the flop harder than an AND does; where no such pair is
# left, a spare AND3 or AND4 with its extra inputs on the reset. The group's
# tie cell holds the flop's clear pin off.
set spare_prefix        spare_g
set gate_kinds          {and3 and4}
set gate_pair_nand      nand2
set gate_pair_inv       inv
set gate_reach          150.0
set eco_net_prefix      eco3_

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# The changed nets are routed on met1 to met4; met5 and via4 stay as built.
set eco_route_bottom    met1
set eco_route_top       met4
