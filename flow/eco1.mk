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

$(ECO1_NET): private RTL_INCLUDE := $(ECO1_SRC)/rtl
$(ECO1_NET): $(ECO1_BUILD)/synth.stamp $(ECO1_DESIGN)
	@echo "[$(ECO1)] synthesis"
	@$(call run_synthesis,$(TOP),$(ECO1_RTL),$(TOP_SDC),$(KIT_LIB_ss) $(SRAM_LIB),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF),trg_engine,$(ECO1_BUILD)/synth)

synth-eco1: $(ECO1_NET)

# ----------------------------------------------------------------------------
# ECO stage and final views
# ----------------------------------------------------------------------------
# The stage reads the filled, routed 1.0 database and writes its own chain
# report and list of changes beside the ECO database.

ECO1_ENV      := $(TOP_ENV) STAGE_SDC=$(TOP_SDC)
ECO1_SETTINGS := flow/$(ECO1)/settings.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/clocks.tcl flow/load.tcl \
                 $(TOP_SDC) $(TOP_VIEWS) $(TOP_PNR_HOOKS)
ECO1_FINAL    := $(ECO1_BUILD)/final.odb
ECO1_OUTPUTS  := $(ECO1_FINAL) $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v \
                 $(foreach corner,ss tt ff,$(ECO1_BUILD)/final_$(corner).spef) $(ECO1_BUILD)/final.router.gds
ECO1_GDS      := $(ECO1_BUILD)/final.gds

$(eval $(call stage,$(ECO1),eco,flow/$(ECO1)/eco.tcl,$(TOP_FINAL),$(ECO1_SETTINGS),$(ECO1_BUILD)/eco.odb $(ECO1_BUILD)/scan_chains.txt $(ECO1_BUILD)/eco.changes.txt,$(ECO1_ENV) CORNERS="ss tt ff"))
$(eval $(call stage,$(ECO1),final,flow/$(ECO1)/finish.tcl,$(ECO1_BUILD)/eco.odb,$(ECO1_SETTINGS) $(TOP_GDS_CELLS),$(ECO1_OUTPUTS),$(ECO1_ENV) TOP_GDS_CELLS="$(TOP_GDS_CELLS)"))

$(ECO1_GDS): $(ECO1_BUILD)/final.router.gds flow/trg_engine/pin_shapes.py
	@echo "[$(ECO1)] pin shapes"
	@klayout -b -r flow/trg_engine/pin_shapes.py -rd input=$< -rd output=$@ > $(ECO1_BUILD)/pin_shapes.log 2>&1 \
		|| { cat $(ECO1_BUILD)/pin_shapes.log; rm -f $@; exit 1; }

.PHONY: eco-eco1 final-eco1 equiv-eco1

eco-eco1: $(ECO1_BUILD)/eco.odb
final-eco1: $(ECO1_FINAL) $(ECO1_GDS) $(ECO1_CHANGES)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The ECO netlist against the patched RTL, scan held off as for the top

equiv-eco1: private RTL_INCLUDE := $(ECO1_SRC)/rtl
equiv-eco1: $(ECO1_FINAL) $(ECO1_NET) $(SRAM_LIB)
	$(call run_equivalence,$(TOP),$(ECO1_RTL),$(ECO1_BUILD)/final.v,$(ECO1_BUILD)/synth/stages,$(KIT_LIB_ss) $(realpath $(SRAM_LIB)),trg_engine,$(ECO1_BUILD)/equiv,clk axi_clk,scan_en=0 test_mode=0,scan_out)

# ----------------------------------------------------------------------------
# List of changes
# ----------------------------------------------------------------------------
# Every cell added, fill cell removed and net rerouted, from the start and
# result layouts. A rerouted wire across a partition fails the list.

ECO1_CHANGES := $(ECO1_BUILD)/changes.txt
ECO1_CHANGES_CMD = python3 scripts/eco_changes.py $(1) $(2) --partition $(ENGINE) --lef $(ENGINE_VIEW_LEF)

$(ECO1_CHANGES): $(TOP_BUILD)/final.def $(ECO1_BUILD)/final.def scripts/eco_changes.py
	@$(call ECO1_CHANGES_CMD,$(TOP_BUILD)/final.def,$(ECO1_BUILD)/final.def) > $@.new || { tail -5 $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

.PHONY: eco1-changes eco1-faults

eco1-changes: $(ECO1_CHANGES)

eco1-faults: $(ECO1_FINAL) $(ENGINE_VIEW_LEF)
	@mkdir -p $(ECO1_BUILD)/faults
	python3 tests/cases/eco_route_fault.py $(ECO1_BUILD)/final.def $(ECO1_BUILD)/faults/final.def $(ENGINE_VIEW_LEF)
	@if $(call ECO1_CHANGES_CMD,$(TOP_BUILD)/final.def,$(ECO1_BUILD)/faults/final.def) > $(ECO1_BUILD)/faults/changes.txt 2>&1; then \
		echo "eco_changes.py passed a wire across a partition"; exit 1; fi
	@grep "over a partition" $(ECO1_BUILD)/faults/changes.txt | head -2

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The new cells, highlighted on the routed ECO top. make eco1-picture also
# writes the small copy in runs/ that the README shows.

.PHONY: eco1-picture

eco1-picture: $(ECO1_BUILD)/final.def $(ECO1_CHANGES)
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF) $(ENGINE_VIEW_LEF)" \
	PICTURE_DEF=$< PICTURE_CHANGES=$(ECO1_CHANGES) PICTURE_MARGIN=30 PICTURE_RESOLUTION=0.1 \
	PICTURE_PNG=$(ECO1_BUILD)/cells.png \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads $(THREADS) flow/$(ECO1)/picture.tcl \
		> $(ECO1_BUILD)/picture.log 2>&1 || { tail -20 $(ECO1_BUILD)/picture.log; exit 1; }
	convert $(ECO1_BUILD)/cells.png -resize 800x -colors 64 runs/trg_top_eco1_cells.png
