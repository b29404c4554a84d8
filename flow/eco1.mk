# ============================================================================
# eco1.mk: ECO 1 on the routed top of release 1.0
# ============================================================================
# The released RTL, bench, constraints and layout scripts stay as they are.
# The change stands as patches in eco/eco1/, which are applied to a copy of
# rtl/ and tb/ under build/, and a scripted stage makes it on the filled,
# routed 1.0 database of the top.

ECO1         := trg_top_eco1
ECO1_BUILD   := $(BUILD)/$(ECO1)
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_DESIGN  := $(ECO1_BUILD)/design.json

.PHONY: eco1-sources synth-eco1

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# A fresh copy of rtl/ and tb/ takes every patch in name order; a patch that
# does not apply cleanly stops the build.

$(eval $(call stamp,$(ECO1_BUILD)/sources.stamp,$(wildcard rtl/*) $(wildcard tb/*.sv tb/*.svh tb/*.json tb/models/*) $(ECO1_PATCHES) design.json scripts/eco_design.py,patch -p1))

$(ECO1_DESIGN): $(ECO1_BUILD)/sources.stamp
	@echo "[$(ECO1)] patched sources"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for file in $(ECO1_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$file \
			|| { echo "$$file does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(ECO1_SRC) $@

eco1-sources: $(ECO1_DESIGN)

ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))' 2>/dev/null)
ECO1_NET := $(ECO1_BUILD)/synth/netlist.v

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The netlist is the reference of the equivalence checks: the ECO's gates
# are drawn into the routed database by the ECO stage, not taken from here.

$(eval $(call stamp,$(ECO1_BUILD)/synth.stamp,$(ECO1_BUILD)/sources.stamp $(TOP_SDC) $(SRAM_LIB) tools/synth.tcl,$(SYNTH_CMD) $(KIT_LIB_ss)))

$(ECO1_NET): RTL_INCLUDE := $(ECO1_SRC)/rtl
$(ECO1_NET): $(ECO1_BUILD)/synth.stamp $(ECO1_DESIGN)
	@echo "[$(ECO1)] synthesis"
	@$(call run_synthesis,$(TOP),$(ECO1_RTL),$(TOP_SDC),$(KIT_LIB_ss) $(SRAM_LIB),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF),trg_engine,$(ECO1_BUILD)/synth)

synth-eco1: $(ECO1_NET)
