# ============================================================================
# range_unit.mk: unit testbench of the range recognizers
# ============================================================================

RANGE_UNIT_BUILD := $(BUILD)/range_unit
RANGE_UNIT_BENCH := tb/range_unit_tb.sv
RANGE_UNIT_GATE  := rtl/trg_clock_gate.v tb/models/sky130_fd_sc_hd__sdlclkp.v

# RTL under test, replaceable from the command line
RANGE_UNIT_RTL   ?= rtl/trg_range.v

# Start states of trg_range. Draws 2 and 3 power up hit_e3[0] at 1 and at 0.
RANGE_UNIT_STARTS        := x zero one random2 random3
RANGE_UNIT_START_x       :=
RANGE_UNIT_START_zero    := $(call sim_fixed_start,trg_range,0)
RANGE_UNIT_START_one     := $(call sim_fixed_start,trg_range,1)
RANGE_UNIT_START_random2 := $(call sim_random_start,trg_range,2)
RANGE_UNIT_START_random3 := $(call sim_random_start,trg_range,3)

RANGE_UNIT_TARGETS := $(addprefix range-unit-,$(RANGE_UNIT_STARTS))

.PHONY: range-unit range-unit-faults $(RANGE_UNIT_TARGETS)

# ----------------------------------------------------------------------------
# Range recognizers against the bench's model
# ----------------------------------------------------------------------------
# One run from each start. The runs are short and always run again.

$(RANGE_UNIT_TARGETS): range-unit-%:
	@$(call run_simulation,range_unit_tb,$(RANGE_UNIT_RTL) $(RANGE_UNIT_GATE) $(RANGE_UNIT_BENCH),$(RANGE_UNIT_START_$*),$(RANGE_UNIT_BUILD)/$*.log,BENCH PASS)

range-unit: $(RANGE_UNIT_TARGETS)

# ----------------------------------------------------------------------------
# Damaged RTL
# ----------------------------------------------------------------------------
# Recognizer 0 with its load condition inverted keeps its power-up hit_e3,
# which the system bench sees only for some draws. Every start must fail on
# recognizer 0.

RANGE_UNIT_FAULTS := $(RANGE_UNIT_BUILD)/faults
RANGE_UNIT_EXPECT := BENCH FAIL recognizer 0: hit_e3

# $(call range_unit_fault,START)
define range_unit_fault
@if ( $(call run_simulation,range_unit_tb,$(RANGE_UNIT_FAULTS)/trg_range.v $(RANGE_UNIT_GATE) $(RANGE_UNIT_BENCH),$(RANGE_UNIT_START_$(1)),$(RANGE_UNIT_FAULTS)/$(1).log,BENCH PASS) ) \
	> $(RANGE_UNIT_FAULTS)/$(1).out 2>&1; then \
	echo "the range unit bench passed an inverted enable of recognizer 0 from start $(1)"; exit 1; fi
@grep -H "$(RANGE_UNIT_EXPECT)" $(RANGE_UNIT_FAULTS)/$(1).log \
	|| { tail -5 $(RANGE_UNIT_FAULTS)/$(1).out; echo "start $(1) failed, but not on recognizer 0"; exit 1; }

endef

range-unit-faults:
	@mkdir -p $(RANGE_UNIT_FAULTS)
	@rm -f $(RANGE_UNIT_FAULTS)/trg_range.v
	patch -s -r - -o - rtl/trg_range.v < tests/cases/range_enable_inverted.patch > $(RANGE_UNIT_FAULTS)/trg_range.v
	@! cmp -s rtl/trg_range.v $(RANGE_UNIT_FAULTS)/trg_range.v || { echo "range_enable_inverted.patch left rtl/trg_range.v as it is"; exit 1; }
	$(foreach start,$(RANGE_UNIT_STARTS),$(call range_unit_fault,$(start)))
