# ============================================================================
# kit.mk: sky130_fd_sc_hd views and corners
# ============================================================================

KIT_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
KIT_LIB_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export KIT_TECH_LEF := $(KIT_PLATFORM)/lef/sky130_fd_sc_hd.tlef
export KIT_CELL_LEF := $(KIT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
export KIT_RC       := $(KIT_PLATFORM)/setRC.tcl

# Corners: setup at ss, hold at ff, typical for power and views
export KIT_LIB_ss   := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export KIT_LIB_tt   := $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export KIT_LIB_ff   := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

KIT_VIEWS := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_RC) $(KIT_LIB_ss) $(KIT_LIB_tt) $(KIT_LIB_ff)
