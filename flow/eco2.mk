# ============================================================================
# eco2.mk: ECO 2, metal-only change on the routed second-base top
# ============================================================================

ECO2         := trg_top_b2_eco2
ECO2_BUILD   := $(BUILD)/$(ECO2)
ECO2_SRC     := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN  := $(ECO2_BUILD)/design.json
ECO2_USED_BUILT := $(ECO2_BUILD)/spares_used.txt

.PHONY: eco2-sources synth-eco2

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# ECO 1's patches first, then ECO 2's, each in name order.

$(eval $(call stamp,$(ECO2_BUILD)/sources.stamp,$(wildcard rtl/*) $(wildcard tb/*.sv tb/*.svh tb/*.json tb/models/*) $(ECO2_PATCHES) design.json scripts/eco_design.py,patch -p1))

$(ECO2_DESIGN): $(ECO2_BUILD)/sources.stamp
	@echo "[$(ECO2)] patched sources"
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r rtl tb $(ECO2_SRC)/
	@for file in $(ECO2_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$file \
			|| { echo "$$file does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(ECO2_SRC) $@

eco2-sources: $(ECO2_DESIGN)

ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))' 2>/dev/null)
ECO2_NET := $(ECO2_BUILD)/synth/netlist.v

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The reference of the equivalence checks. The change itself is drawn from
# spare cells by the ECO stage.

$(eval $(call stamp,$(ECO2_BUILD)/synth.stamp,$(ECO2_BUILD)/sources.stamp $(TOP_SDC) $(SRAM_LIB) tools/synth.tcl,$(SYNTH_CMD) $(KIT_LIB_ss)))

$(ECO2_NET): private RTL_INCLUDE := $(ECO2_SRC)/rtl
$(ECO2_NET): $(ECO2_BUILD)/synth.stamp $(ECO2_DESIGN)
	@echo "[$(ECO2)] synthesis"
	@$(call run_synthesis,$(TOP),$(ECO2_RTL),$(TOP_SDC),$(KIT_LIB_ss) $(SRAM_LIB),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF),trg_engine,$(ECO2_BUILD)/synth)

synth-eco2: $(ECO2_NET)

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------
# eco: spares taken and connected on the routed, filled second-base top; the
# changed nets lose their wires. hold: a scratch layout in which every other
# net is a special net with its wires as fixed shapes. route: the changed
# nets routed in the scratch layout. splice: their wires put back into the
# ECO's layout. final: database, netlist, parasitics and GDS.

ECO2_ENV      := $(TOP_B2_ENV) STAGE_SDC=$(TOP_SDC)
ECO2_SETTINGS := flow/$(ECO2)/settings.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/clocks.tcl flow/load.tcl \
                 $(TOP_SDC) $(TOP_B2_VIEWS)
ECO2_EDIT     := $(ECO2_BUILD)/eco.odb $(ECO2_BUILD)/eco.def $(ECO2_BUILD)/eco.nets.txt \
                 $(ECO2_BUILD)/eco.spares_used.txt $(ECO2_BUILD)/eco.changes.txt $(ECO2_BUILD)/scan_chains.txt

$(eval $(call stage,$(ECO2),eco,flow/$(ECO2)/eco.tcl,$(TOP_B2_FINAL),$(ECO2_SETTINGS),$(ECO2_EDIT),$(ECO2_ENV)))

.PHONY: eco-eco2
eco-eco2: $(ECO2_BUILD)/eco.odb

ECO2_HOLD_CMD = python3 scripts/eco_hold.py $(1) $(2) $(3) --tech-lef $(KIT_TECH_LEF)

$(ECO2_BUILD)/hold.def: $(ECO2_BUILD)/eco.def $(ECO2_BUILD)/eco.nets.txt scripts/eco_hold.py
	@echo "[$(ECO2)] hold"
	@$(call ECO2_HOLD_CMD,$(ECO2_BUILD)/eco.def,$(ECO2_BUILD)/eco.nets.txt,$@.new) && mv $@.new $@

$(eval $(call stage,$(ECO2),route,flow/$(ECO2)/route.tcl,$(ECO2_BUILD)/hold.def,flow/$(ECO2)/settings.tcl flow/$(TOP)/settings.tcl $(TOP_PNR_HOOKS) $(SRAM_LEF) $(ENGINE_B2_VIEW_LEF),$(ECO2_BUILD)/route.def,STAGE_LEFS="$(SRAM_LEF) $(ENGINE_B2_VIEW_LEF)"))

.PHONY: route-eco2
route-eco2: $(ECO2_BUILD)/route.def

$(ECO2_BUILD)/splice.def: $(ECO2_BUILD)/eco.def $(ECO2_BUILD)/route.def $(ECO2_BUILD)/eco.nets.txt scripts/eco_splice.py scripts/eco_hold.py
	@echo "[$(ECO2)] splice"
	@python3 scripts/eco_splice.py $(ECO2_BUILD)/eco.def $(ECO2_BUILD)/route.def $(ECO2_BUILD)/eco.nets.txt $@.new && mv $@.new $@

ECO2_FINAL   := $(ECO2_BUILD)/final.odb
ECO2_OUTPUTS := $(ECO2_FINAL) $(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v \
                $(foreach corner,ss tt ff,$(ECO2_BUILD)/final_$(corner).spef) $(ECO2_BUILD)/final.router.gds
ECO2_GDS     := $(ECO2_BUILD)/final.gds

$(eval $(call stage,$(ECO2),final,flow/$(ECO2)/finish.tcl,$(ECO2_BUILD)/splice.def,$(ECO2_SETTINGS) $(TOP_PNR_HOOKS) $(TOP_B2_GDS_CELLS) $(ECO2_BUILD)/eco.spares_used.txt,$(ECO2_OUTPUTS),$(ECO2_ENV) TOP_GDS_CELLS="$(TOP_B2_GDS_CELLS)"))

$(ECO2_GDS): $(ECO2_BUILD)/final.router.gds flow/$(ENGINE)/pin_shapes.py
	@echo "[$(ECO2)] pin shapes"
	@klayout -b -r flow/$(ENGINE)/pin_shapes.py -rd input=$< -rd output=$@ > $(ECO2_BUILD)/pin_shapes.log 2>&1 \
		|| { cat $(ECO2_BUILD)/pin_shapes.log; rm -f $@; exit 1; }

.PHONY: final-eco2
final-eco2: $(ECO2_FINAL) $(ECO2_GDS) $(ECO2_USED_BUILT)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The ECO netlist against the patched RTL, scan held off as for the top. The
# used spare flops keep their instance names, and their outputs carry the
# RTL's register names.

.PHONY: equiv-eco2
equiv-eco2: private RTL_INCLUDE := $(ECO2_SRC)/rtl
equiv-eco2: $(ECO2_FINAL) $(ECO2_NET) $(SRAM_LIB)
	$(call run_equivalence,$(TOP),$(ECO2_RTL),$(ECO2_BUILD)/final.v,$(ECO2_BUILD)/synth/stages,$(KIT_LIB_ss) $(realpath $(SRAM_LIB)),trg_engine,$(ECO2_BUILD)/equiv,clk axi_clk,scan_en=0 test_mode=0,scan_out)

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

ECO2_IR_SOURCES := $(ECO2_BUILD)/power_sources.toml

$(ECO2_IR_SOURCES): $(ECO2_BUILD)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py top $< --layer met5 --edge-um $(IR_EDGE_UM) --output $@

.PHONY: power-sources-eco2
power-sources-eco2: $(ECO2_IR_SOURCES)

# ----------------------------------------------------------------------------
# List of used spares
# ----------------------------------------------------------------------------
# The stage's list with its banner. make eco2-spare-list copies it to the
# committed flow/trg_top_b2_eco2/spares_used.txt, which the spare check
# reads and the sign-off command compares with this build's ([[rebuilt]]).

$(ECO2_USED_BUILT): $(ECO2_BUILD)/eco.spares_used.txt
	@{ echo "# ============================================================================"; \
	  echo "# spares_used.txt: spare cells of trg_top_b2 taken by ECO 2"; \
	  echo "# ============================================================================"; \
	  echo "# Generated from the ECO stage's list (make eco2-spare-list); do not edit."; \
	  echo "# Each used spare with its function and every signal pin's net."; \
	  echo "#"; \
	  cat $<; } > $@

.PHONY: eco2-spare-list
eco2-spare-list: $(ECO2_USED_BUILT)
	cp $< flow/$(ECO2)/spares_used.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The used spares and the changed nets beside the register file. make
# eco2-picture also writes the small copy in runs/ that the README shows.

.PHONY: eco2-picture
eco2-picture: $(ECO2_BUILD)/final.def
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF) $(ENGINE_B2_VIEW_LEF)" \
	PICTURE_DEF=$< PICTURE_SPARES=$(ECO2_BUILD)/eco.spares_used.txt PICTURE_NETS=$(ECO2_BUILD)/eco.nets.txt \
	PICTURE_MARGIN=60 PICTURE_RESOLUTION=0.15 PICTURE_PNG=$(ECO2_BUILD)/change.png \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads $(THREADS) flow/$(ECO2)/picture.tcl \
		> $(ECO2_BUILD)/picture.log 2>&1 || { tail -20 $(ECO2_BUILD)/picture.log; exit 1; }
	convert $(ECO2_BUILD)/change.png -resize 800x -colors 64 runs/$(ECO2)_change.png
