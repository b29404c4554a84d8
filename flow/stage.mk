# ============================================================================
# stage.mk: content-stamped flow stages for any level
# ============================================================================

ifndef STAGE_MK
STAGE_MK := 1

include flow/kit.mk

BUILD       ?= build
RTL_INCLUDE ?= rtl

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call stamp,STAMP_FILE,INPUT_FILES,SETTINGS)
# The stamp holds a hash of every input file and the settings text, and is
# rewritten only when that changes. A target that depends on the stamp is
# therefore rebuilt when the content of its inputs changes, never because a
# file was merely touched or rebuilt to the same bytes.

define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Router stages
# ----------------------------------------------------------------------------
# $(call stage,LEVEL,NAME,SCRIPT,INPUT,MORE_INPUTS,OUTPUTS,SETTINGS)
# The script runs in the router in batch. It finds its input database or
# netlist in STAGE_INPUT and writes its outputs under STAGE_OUTPUT, which is
# build/LEVEL/NAME without a suffix. OUTPUTS defaults to STAGE_OUTPUT.odb.
# SETTINGS are NAME=VALUE words passed to the script's environment.

define stage
$(call stamp,$(BUILD)/$(1)/$(2).stamp,$(3) $(4) $(5),$(PNR_CMD) $(KIT_VIEWS) $(7))

$(or $(6),$(BUILD)/$(1)/$(2).odb) &: $(BUILD)/$(1)/$(2).stamp
	@echo "[$(1)] $(2)"
	@rm -f $(or $(6),$(BUILD)/$(1)/$(2).odb)
	@start=$$$$(date +%s); \
	LEVEL=$(1) STAGE_INPUT=$(4) STAGE_OUTPUT=$(BUILD)/$(1)/$(2) $(7) \
	$(PNR_CMD) -log $(BUILD)/$(1)/$(2).log $(3) > /dev/null 2>&1; \
	status=$$$$?; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" >> $(BUILD)/$(1)/times.txt; \
	if [ $$$$status -ne 0 ]; then \
		grep -E '^(\[?ERROR|Error)' $(BUILD)/$(1)/$(2).log | tail -5; \
		rm -f $(or $(6),$(BUILD)/$(1)/$(2).odb); exit 1; \
	fi
endef

endif
