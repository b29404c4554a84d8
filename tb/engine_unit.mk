# ============================================================================
# engine_unit.mk: unit testbench of the engine partition
# ============================================================================

ENGINE_UNIT_BUILD := $(BUILD)/engine_unit
ENGINE_UNIT_BENCH := tb/engine_unit_tb.sv

# RTL under test, replaceable from the command line
ENGINE_UNIT_RTL   ?= $(ENGINE_RTL)

.PHONY: engine-unit

# ----------------------------------------------------------------------------
# Partition at its own pins
# ----------------------------------------------------------------------------
# One run from X. Every register of the partition is reset or loaded in
# every cycle before the bench reads it, so the start state does not change
# the result. The run is short and always runs again.

engine-unit:
	@$(call run_simulation,engine_unit_tb,-I $(RTL_INCLUDE) $(ENGINE_UNIT_RTL) $(ENGINE_UNIT_BENCH),,$(ENGINE_UNIT_BUILD)/x.log,BENCH PASS)
