# ============================================================================
# engine_unit.mk: unit testbench of the engine partition
# ============================================================================

ENGINE_UNIT_BUILD := $(BUILD)/engine_unit
ENGINE_UNIT_BENCH := tb/engine_unit_tb.sv

# RTL under test, replaceable from the command line
ENGINE_UNIT_RTL   ?= $(ENGINE_RTL)

.PHONY: engine-unit engine-unit-faults

# ----------------------------------------------------------------------------
# Partition at its own pins
# ----------------------------------------------------------------------------
# One run from X. Every register of the partition is reset or loaded in
# every cycle before the bench reads it, so the start state does not change
# the result. The run is short and always runs again.

engine-unit:
	@$(call run_simulation,engine_unit_tb,-I $(RTL_INCLUDE) $(ENGINE_UNIT_RTL) $(ENGINE_UNIT_BENCH),,$(ENGINE_UNIT_BUILD)/x.log,BENCH PASS)

# ----------------------------------------------------------------------------
# Damaged RTL
# ----------------------------------------------------------------------------
# The sequencer arms on an arm request that comes with a disarm request.
# The engine stays disarmed, but the arming clears every pair, which the
# bench must report on the first pair word that it reads back.

# Case, replaceable from the command line
ENGINE_UNIT_CASE      ?= tests/cases/engine_arm_with_disarm.patch

ENGINE_UNIT_FAULTS    := $(ENGINE_UNIT_BUILD)/faults
ENGINE_UNIT_EXPECT    := BENCH FAIL joint arm and disarm, 1 cycle: pair 0 word 8 (COUNT_LO)
ENGINE_UNIT_FAULT_SEQ := $(ENGINE_UNIT_FAULTS)/trg_engine_seq.v
ENGINE_UNIT_FAULT_RTL := $(patsubst rtl/trg_engine_seq.v,$(ENGINE_UNIT_FAULT_SEQ),$(ENGINE_RTL))

engine-unit-faults:
	@mkdir -p $(ENGINE_UNIT_FAULTS)
	@rm -f $(ENGINE_UNIT_FAULT_SEQ) $(ENGINE_UNIT_FAULTS)/x.log
	@case " $(ENGINE_UNIT_FAULT_RTL) " in *" $(ENGINE_UNIT_FAULT_SEQ) "*) ;; \
		*) echo "rtl/trg_engine_seq.v is not in the engine's file list"; exit 1;; esac
	patch -s -r - -o - rtl/trg_engine_seq.v < $(ENGINE_UNIT_CASE) > $(ENGINE_UNIT_FAULT_SEQ)
	@! cmp -s rtl/trg_engine_seq.v $(ENGINE_UNIT_FAULT_SEQ) || { echo "$(notdir $(ENGINE_UNIT_CASE)) left rtl/trg_engine_seq.v as it is"; exit 1; }
	@if ( $(call run_simulation,engine_unit_tb,-I $(RTL_INCLUDE) $(ENGINE_UNIT_FAULT_RTL) $(ENGINE_UNIT_BENCH),,$(ENGINE_UNIT_FAULTS)/x.log,BENCH PASS) ) \
		> $(ENGINE_UNIT_FAULTS)/x.out 2>&1; then \
		echo "the engine unit bench passed an arming under a disarm request"; exit 1; fi
	@grep -H "$(ENGINE_UNIT_EXPECT)" $(ENGINE_UNIT_FAULTS)/x.log \
		|| { tail -5 $(ENGINE_UNIT_FAULTS)/x.out; echo "the bench failed, but not on pair 0 after a joint arm and disarm"; exit 1; }
