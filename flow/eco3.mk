# ============================================================================
# eco3.mk: ECO 3, the table strobes cleared on a clk edge, on two routed tops
# ============================================================================
# ECO 3 changes four registers of the top (eco/eco3/rtl.patch): the table
# strobes and the recognizer enable are cleared by the synchronized reset on
# a clk edge instead of asynchronously (specification section 3.2). It is
# drawn from spare cells with metal alone on two routed tops, each a level
# of its own:
#
#   trg_top_b2_eco3    on trg_top_b2_eco2 (release 1.3), with the second
#                      base's partition
#   trg_top_g125_eco3  on trg_top_g125 (release 1.4), with the grade's
#                      partition
#
# Both run the same stage scripts (flow/eco3/) with their level's settings
# (flow/LEVEL/settings.tcl): eco takes the spares and connects them, hold
# makes a scratch layout in which every other net is fixed, route routes the
# changed nets there, splice puts their wires back, and final writes the
# database, netlist, parasitics and GDS.

ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_SCRIPTS := flow/eco3/settings.tcl flow/load.tcl

# ============================================================================
# trg_top_b2_eco3
# ============================================================================

E3B         := trg_top_b2_eco3
E3B_BUILD   := $(BUILD)/$(E3B)
E3B_SRC     := $(E3B_BUILD)/src
E3B_PATCHES := $(ECO2_PATCHES) $(ECO3_PATCHES)
E3B_DESIGN  := $(E3B_BUILD)/design.json

.PHONY: e3b-sources synth-e3b eco-e3b final-e3b equiv-e3b power-sources-e3b e3b-spare-list e3b-picture

# ECO 1's, ECO 2's and ECO 3's patches in that order
$(eval $(call stamp,$(E3B_BUILD)/sources.stamp,$(wildcard rtl/*) $(wildcard tb/*.sv tb/*.svh tb/*.json tb/models/*) $(E3B_PATCHES) design.json scripts/eco_design.py,patch -p1))

$(E3B_DESIGN): $(E3B_BUILD)/sources.stamp
	@echo "[$(E3B)] patched sources"
	@rm -rf $(E3B_SRC) && mkdir -p $(E3B_SRC)
	@cp -r rtl tb $(E3B_SRC)/
	@for file in $(E3B_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(E3B_SRC) < $$file \
			|| { echo "$$file does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(E3B_SRC) $@

e3b-sources: $(E3B_DESIGN)

E3B_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(E3B_DESIGN)"))["files"]))' 2>/dev/null)
E3B_NET := $(E3B_BUILD)/synth/netlist.v

# The reference of the equivalence check and of the sign-off command's
# function checks; the change itself is drawn from spares.
$(eval $(call stamp,$(E3B_BUILD)/synth.stamp,$(E3B_BUILD)/sources.stamp $(TOP_SDC) $(SRAM_LIB) tools/synth.tcl,$(SYNTH_CMD) $(KIT_LIB_ss)))

$(E3B_NET): private RTL_INCLUDE := $(E3B_SRC)/rtl
$(E3B_NET): $(E3B_BUILD)/synth.stamp $(E3B_DESIGN)
	@echo "[$(E3B)] synthesis"
	@$(call run_synthesis,$(TOP),$(E3B_RTL),$(TOP_SDC),$(KIT_LIB_ss) $(SRAM_LIB),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF),trg_engine,$(E3B_BUILD)/synth)

synth-e3b: $(E3B_NET)

# ECO stages on the routed ECO 2 top
E3B_ENV      := $(ECO2_ENV)
E3B_SETTINGS := flow/$(E3B)/settings.tcl flow/$(E3B)/clocks.tcl flow/$(TOP_B2)/settings.tcl flow/$(TOP)/settings.tcl \
                flow/$(TOP)/clocks.tcl $(ECO3_SCRIPTS) $(TOP_SDC) $(TOP_B2_VIEWS)
E3B_LEFS     := $(SRAM_LEF) $(ENGINE_B2_VIEW_LEF)
E3B_EDIT     := $(E3B_BUILD)/eco.odb $(E3B_BUILD)/eco.def $(E3B_BUILD)/eco.nets.txt \
                $(E3B_BUILD)/eco.spares_used.txt $(E3B_BUILD)/eco.changes.txt

$(eval $(call stage,$(E3B),eco,flow/eco3/eco.tcl,$(ECO2_FINAL),$(E3B_SETTINGS),$(E3B_EDIT),$(E3B_ENV)))

eco-e3b: $(E3B_BUILD)/eco.odb

$(E3B_BUILD)/hold.def: $(E3B_BUILD)/eco.def $(E3B_BUILD)/eco.nets.txt scripts/eco_hold.py
	@echo "[$(E3B)] hold"
	@python3 scripts/eco_hold.py $(E3B_BUILD)/eco.def $(E3B_BUILD)/eco.nets.txt $@.new --tech-lef $(KIT_TECH_LEF) && mv $@.new $@

$(eval $(call stage,$(E3B),route,flow/eco3/route.tcl,$(E3B_BUILD)/hold.def,$(E3B_SETTINGS) $(TOP_PNR_HOOKS) $(E3B_LEFS),$(E3B_BUILD)/route.def,STAGE_LEFS="$(E3B_LEFS)"))

$(E3B_BUILD)/splice.def: $(E3B_BUILD)/eco.def $(E3B_BUILD)/route.def $(E3B_BUILD)/eco.nets.txt scripts/eco_splice.py scripts/eco_hold.py
	@echo "[$(E3B)] splice"
	@python3 scripts/eco_splice.py $(E3B_BUILD)/eco.def $(E3B_BUILD)/route.def $(E3B_BUILD)/eco.nets.txt $@.new && mv $@.new $@

E3B_FINAL   := $(E3B_BUILD)/final.odb
E3B_OUTPUTS := $(E3B_FINAL) $(E3B_BUILD)/final.def $(E3B_BUILD)/final.v \
               $(foreach corner,ss tt ff,$(E3B_BUILD)/final_$(corner).spef) $(E3B_BUILD)/final.router.gds
E3B_GDS     := $(E3B_BUILD)/final.gds

$(eval $(call stage,$(E3B),final,flow/eco3/finish.tcl,$(E3B_BUILD)/splice.def,$(E3B_SETTINGS) $(TOP_PNR_HOOKS) $(TOP_B2_GDS_CELLS) $(E3B_BUILD)/eco.spares_used.txt,$(E3B_OUTPUTS),$(E3B_ENV) TOP_GDS_CELLS="$(TOP_B2_GDS_CELLS)"))

$(E3B_GDS): $(E3B_BUILD)/final.router.gds flow/$(ENGINE)/pin_shapes.py
	@echo "[$(E3B)] pin shapes"
	@klayout -b -r flow/$(ENGINE)/pin_shapes.py -rd input=$< -rd output=$@ > $(E3B_BUILD)/pin_shapes.log 2>&1 \
		|| { cat $(E3B_BUILD)/pin_shapes.log; rm -f $@; exit 1; }

E3B_USED_BUILT := $(E3B_BUILD)/spares_used.txt

# ECO 3 takes no flop, so the chains are ECO 2's; the scan check holds the
# ECO netlist to this copy of its report.
$(E3B_BUILD)/scan_chains.txt: $(ECO2_BUILD)/scan_chains.txt
	cp $< $@

final-e3b: $(E3B_FINAL) $(E3B_GDS) $(E3B_USED_BUILT) $(E3B_BUILD)/scan_chains.txt

# The ECO netlist against the patched RTL, scan held off as for the top
equiv-e3b: private RTL_INCLUDE := $(E3B_SRC)/rtl
equiv-e3b: $(E3B_FINAL) $(E3B_NET) $(SRAM_LIB)
	$(call run_equivalence,$(TOP),$(E3B_RTL),$(E3B_BUILD)/final.v,$(E3B_BUILD)/synth/stages,$(KIT_LIB_ss) $(realpath $(SRAM_LIB)),trg_engine,$(E3B_BUILD)/equiv,clk axi_clk,scan_en=0 test_mode=0,scan_out)

E3B_IR_SOURCES := $(E3B_BUILD)/power_sources.toml

$(E3B_IR_SOURCES): $(E3B_BUILD)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py top $< --layer met5 --edge-um $(IR_EDGE_UM) --output $@

power-sources-e3b: $(E3B_IR_SOURCES)

# The stage's list of used spares with its banner. make e3b-spare-list
# copies it to the committed flow/trg_top_b2_eco3/spares_used.txt, which the
# spare check reads and the sign-off command compares with this build's.
$(E3B_USED_BUILT): $(ECO2_BUILD)/eco.spares_used.txt $(E3B_BUILD)/eco.spares_used.txt
	@{ echo "# ============================================================================"; \
	  echo "# spares_used.txt: spare cells of trg_top_b2 taken by ECO 2 and ECO 3"; \
	  echo "# ============================================================================"; \
	  echo "# Generated from both ECO stages' lists (make e3b-spare-list); do not edit."; \
	  echo "# Each used spare with its function and every signal pin's net."; \
	  echo "#"; \
	  echo "# ECO 2"; \
	  cat $(ECO2_BUILD)/eco.spares_used.txt; \
	  echo "# ECO 3"; \
	  grep -v '^#' $(E3B_BUILD)/eco.spares_used.txt; } > $@

e3b-spare-list: $(E3B_USED_BUILT)
	cp $< flow/$(E3B)/spares_used.txt

# ============================================================================
# trg_top_g125_eco3
# ============================================================================

E3G         := trg_top_g125_eco3
E3G_BUILD   := $(BUILD)/$(E3G)
E3G_SRC     := $(E3G_BUILD)/src
E3G_PATCHES := $(G125_PATCHES) $(ECO3_PATCHES)
E3G_DESIGN  := $(E3G_BUILD)/design.json

.PHONY: e3g-sources synth-e3g eco-e3g final-e3g equiv-e3g power-sources-e3g e3g-spare-list e3g-picture

# The grade's patches (ECO 1's, ECO 2's and its own, bench patch included)
# and then ECO 3's, described at the grade's periods as the grade is
$(eval $(call stamp,$(E3G_BUILD)/sources.stamp,$(wildcard rtl/*) $(wildcard tb/*.sv tb/*.svh tb/*.json tb/models/*) $(E3G_PATCHES) design.json scripts/eco_design.py,patch -p1 $(G125_CLOCKS) $(G125_BENCH_ARGS) $(G125_TOP_SDC)))

$(E3G_DESIGN): $(E3G_BUILD)/sources.stamp
	@echo "[$(E3G)] patched sources"
	@rm -rf $(E3G_SRC) && mkdir -p $(E3G_SRC)
	@cp -r rtl tb $(E3G_SRC)/
	@for file in $(E3G_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(E3G_SRC) < $$file \
			|| { echo "$$file does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(E3G_SRC) $@ $(G125_CLOCKS) $(G125_BENCH_ARGS) \
		--flow flow/eco3.mk $(G125_TOP_SDC)

e3g-sources: $(E3G_DESIGN)

E3G_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(E3G_DESIGN)"))["files"]))' 2>/dev/null)
E3G_NET := $(E3G_BUILD)/synth/netlist.v

$(eval $(call stamp,$(E3G_BUILD)/synth.stamp,$(E3G_BUILD)/sources.stamp $(G125_TOP_SDC) $(SRAM_LIB) tools/synth.tcl,$(SYNTH_CMD) $(KIT_LIB_ss)))

$(E3G_NET): private RTL_INCLUDE := $(E3G_SRC)/rtl
$(E3G_NET): $(E3G_BUILD)/synth.stamp $(E3G_DESIGN)
	@echo "[$(E3G)] synthesis"
	@$(call run_synthesis,$(TOP),$(E3G_RTL),$(G125_TOP_SDC),$(KIT_LIB_ss) $(SRAM_LIB),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF),trg_engine,$(E3G_BUILD)/synth)

synth-e3g: $(E3G_NET)

# ECO stages on the routed grade top
E3G_ENV      := $(G125_TOP_ENV)
E3G_SETTINGS := flow/$(E3G)/settings.tcl flow/$(E3G)/clocks.tcl flow/$(G125_TOP)/settings.tcl flow/$(G125_TOP)/clocks.tcl \
                flow/$(TOP_B2)/settings.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/clocks.tcl $(ECO3_SCRIPTS) \
                $(G125_TOP_SDC) $(G125_TOP_VIEWS)
E3G_LEFS     := $(SRAM_LEF) $(G125_ENGINE_VIEW_LEF)
E3G_EDIT     := $(E3G_BUILD)/eco.odb $(E3G_BUILD)/eco.def $(E3G_BUILD)/eco.nets.txt \
                $(E3G_BUILD)/eco.spares_used.txt $(E3G_BUILD)/eco.changes.txt

$(eval $(call stage,$(E3G),eco,flow/eco3/eco.tcl,$(G125_TOP_FINAL),$(E3G_SETTINGS),$(E3G_EDIT),$(E3G_ENV)))

eco-e3g: $(E3G_BUILD)/eco.odb

$(E3G_BUILD)/hold.def: $(E3G_BUILD)/eco.def $(E3G_BUILD)/eco.nets.txt scripts/eco_hold.py
	@echo "[$(E3G)] hold"
	@python3 scripts/eco_hold.py $(E3G_BUILD)/eco.def $(E3G_BUILD)/eco.nets.txt $@.new --tech-lef $(KIT_TECH_LEF) && mv $@.new $@

$(eval $(call stage,$(E3G),route,flow/eco3/route.tcl,$(E3G_BUILD)/hold.def,$(E3G_SETTINGS) $(TOP_PNR_HOOKS) $(E3G_LEFS),$(E3G_BUILD)/route.def,STAGE_LEFS="$(E3G_LEFS)"))

$(E3G_BUILD)/splice.def: $(E3G_BUILD)/eco.def $(E3G_BUILD)/route.def $(E3G_BUILD)/eco.nets.txt scripts/eco_splice.py scripts/eco_hold.py
	@echo "[$(E3G)] splice"
	@python3 scripts/eco_splice.py $(E3G_BUILD)/eco.def $(E3G_BUILD)/route.def $(E3G_BUILD)/eco.nets.txt $@.new && mv $@.new $@

E3G_FINAL   := $(E3G_BUILD)/final.odb
E3G_OUTPUTS := $(E3G_FINAL) $(E3G_BUILD)/final.def $(E3G_BUILD)/final.v \
               $(foreach corner,ss tt ff,$(E3G_BUILD)/final_$(corner).spef) $(E3G_BUILD)/final.router.gds
E3G_GDS     := $(E3G_BUILD)/final.gds

$(eval $(call stage,$(E3G),final,flow/eco3/finish.tcl,$(E3G_BUILD)/splice.def,$(E3G_SETTINGS) $(TOP_PNR_HOOKS) $(G125_TOP_GDS_CELLS) $(E3G_BUILD)/eco.spares_used.txt,$(E3G_OUTPUTS),$(E3G_ENV) TOP_GDS_CELLS="$(G125_TOP_GDS_CELLS)"))

$(E3G_GDS): $(E3G_BUILD)/final.router.gds flow/$(ENGINE)/pin_shapes.py
	@echo "[$(E3G)] pin shapes"
	@klayout -b -r flow/$(ENGINE)/pin_shapes.py -rd input=$< -rd output=$@ > $(E3G_BUILD)/pin_shapes.log 2>&1 \
		|| { cat $(E3G_BUILD)/pin_shapes.log; rm -f $@; exit 1; }

E3G_USED_BUILT := $(E3G_BUILD)/spares_used.txt

$(E3G_BUILD)/scan_chains.txt: $(G125_TOP_BUILD)/scan_chains.txt
	cp $< $@

final-e3g: $(E3G_FINAL) $(E3G_GDS) $(E3G_USED_BUILT) $(E3G_BUILD)/scan_chains.txt

equiv-e3g: private RTL_INCLUDE := $(E3G_SRC)/rtl
equiv-e3g: $(E3G_FINAL) $(E3G_NET) $(SRAM_LIB)
	$(call run_equivalence,$(TOP),$(E3G_RTL),$(E3G_BUILD)/final.v,$(E3G_BUILD)/synth/stages,$(KIT_LIB_ss) $(realpath $(SRAM_LIB)),trg_engine,$(E3G_BUILD)/equiv,clk axi_clk,scan_en=0 test_mode=0,scan_out)

E3G_IR_SOURCES := $(E3G_BUILD)/power_sources.toml

$(E3G_IR_SOURCES): $(E3G_BUILD)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py top $< --layer met5 --edge-um $(IR_EDGE_UM) --output $@

power-sources-e3g: $(E3G_IR_SOURCES)

$(E3G_USED_BUILT): $(E3G_BUILD)/eco.spares_used.txt
	@{ echo "# ============================================================================"; \
	  echo "# spares_used.txt: spare cells of trg_top_g125 taken by ECO 3"; \
	  echo "# ============================================================================"; \
	  echo "# Generated from the ECO stage's list (make e3g-spare-list); do not edit."; \
	  echo "# Each used spare with its function and every signal pin's net."; \
	  echo "#"; \
	  cat $<; } > $@

e3g-spare-list: $(E3G_USED_BUILT)
	cp $< flow/$(E3G)/spares_used.txt

# ============================================================================
# Pictures
# ============================================================================
# The used spares and the changed nets of each ECO 3 top, drawn by ECO 2's
# picture script; make e3b-picture and e3g-picture also write the small
# copies in runs/.

# $(call eco3_picture,BUILD,LEFS,PNG)
define eco3_picture
PICTURE_LEFS="$(2)" PICTURE_DEF=$(1)/final.def PICTURE_SPARES=$(1)/eco.spares_used.txt PICTURE_NETS=$(1)/eco.nets.txt \
PICTURE_MARGIN=60 PICTURE_RESOLUTION=0.15 PICTURE_PNG=$(1)/change.png \
QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads $(THREADS) flow/$(ECO2)/picture.tcl \
	> $(1)/picture.log 2>&1 || { tail -20 $(1)/picture.log; exit 1; }
convert $(1)/change.png -resize 800x -colors 64 $(3)
endef

e3b-picture: $(E3B_BUILD)/final.def
	$(call eco3_picture,$(E3B_BUILD),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF) $(ENGINE_B2_VIEW_LEF),runs/$(E3B)_change.png)

e3g-picture: $(E3G_BUILD)/final.def
	$(call eco3_picture,$(E3G_BUILD),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF) $(G125_ENGINE_VIEW_LEF),runs/$(E3G)_change.png)
