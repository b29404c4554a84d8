# ============================================================================
# macro_reset.mk: asynchronous resets at the macro write ports
# ============================================================================

MACRO_RESET_FAULTS := $(BUILD)/faults/macro_reset
MACRO_RESET = python3 scripts/check_macro_reset.py --netlist $(1) --macros 8 \
	--macro $(SRAM) --liberty $(KIT_LIB_ss) --liberty $(SRAM_LIB)

.PHONY: check-macro-reset-b3 check-macro-reset-faults

# Hand-off netlist of the third base, which takes the reset patch
check-macro-reset-b3: $(B3_TOP_FINAL) $(SRAM_LIB)
	$(call MACRO_RESET,$(B3_TOP_BUILD)/final.v) --label macro_reset_b3

# The check must fail the table strobe's flop with a clear put back.
check-macro-reset-faults: $(B3_TOP_FINAL) $(SRAM_LIB)
	@mkdir -p $(MACRO_RESET_FAULTS)
	python3 tests/cases/macro_reset_fault.py $(B3_TOP_BUILD)/final.v $(MACRO_RESET_FAULTS)/final.v
	@if $(call MACRO_RESET,$(MACRO_RESET_FAULTS)/final.v) > $(MACRO_RESET_FAULTS)/strobe.log 2>&1; then \
		echo "check_macro_reset.py passed a table strobe with a clear"; exit 1; fi
	@grep -F "u_regs.table_strobe" $(MACRO_RESET_FAULTS)/strobe.log
	@grep "^FAIL  macro_reset: 1 sources" $(MACRO_RESET_FAULTS)/strobe.log
