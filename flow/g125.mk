# ============================================================================
# g125.mk: the 125 MHz speed grade, trg_engine_g125 and trg_top_g125
# ============================================================================
# The grade is release 1.3's function built afresh at clk 8.000 ns: the
# released RTL with ECO 1's and ECO 2's patches and then the grade's own
# timing patch (grade/g125/), synthesized at both levels, and laid out by the
# second base's stage scripts with its spare plan, in folders of its own. The
# levels keep the module names trg_engine and trg_top (STAGE_DESIGN), and
# read the grade's constraints (constraints/*_g125.sdc).

G125_ENGINE       := trg_engine_g125
G125_TOP          := trg_top_g125
G125_ENGINE_BUILD := $(BUILD)/$(G125_ENGINE)
G125_TOP_BUILD    := $(BUILD)/$(G125_TOP)
G125_SRC          := $(G125_TOP_BUILD)/src
G125_PATCHES      := $(ECO2_PATCHES) $(sort $(wildcard grade/g125/*.patch))
G125_ENGINE_SDC   := constraints/$(ENGINE)_g125.sdc
G125_TOP_SDC      := constraints/$(TOP)_g125.sdc
G125_PERIOD       := 8.0
G125_CLOCKS       := --clock clk=$(G125_PERIOD) --clock axi_clk=16.0
G125_BENCH_ARGS   := --plusarg +period_ns=$(G125_PERIOD)

.PHONY: g125-sources g125-released-sources synth-engine-g125 synth-top-g125 place-engine-g125 place-top-g125
.PHONY: groute-engine-g125 groute-top-g125 final-engine-g125 abstract-engine-g125 final-top-g125
.PHONY: equiv-engine-g125 equiv-top-g125

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# A fresh copy of rtl/ and tb/ takes ECO 1's, ECO 2's and the grade's
# patches in that order. The bench is the released one with the grade's
# cases added to five of its runs (grade/g125/tb.patch), run at the grade's
# period (+period_ns in every run of both design descriptions).

G125_DESIGN        := $(G125_TOP_BUILD)/design.json
G125_ENGINE_DESIGN := $(G125_ENGINE_BUILD)/design.json

$(eval $(call stamp,$(G125_TOP_BUILD)/sources.stamp,$(wildcard rtl/*) $(wildcard tb/*.sv tb/*.svh tb/*.json tb/models/*) $(G125_PATCHES) design.json designs/$(ENGINE).json scripts/eco_design.py,patch -p1 $(G125_CLOCKS) $(G125_BENCH_ARGS) $(G125_TOP_SDC) $(G125_ENGINE_SDC)))

$(G125_DESIGN) $(G125_ENGINE_DESIGN) &: $(G125_TOP_BUILD)/sources.stamp
	@echo "[$(G125_TOP)] patched sources"
	@rm -rf $(G125_SRC) && mkdir -p $(G125_SRC) $(G125_ENGINE_BUILD)
	@cp -r rtl tb $(G125_SRC)/
	@for file in $(G125_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(G125_SRC) < $$file \
			|| { echo "$$file does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(G125_SRC) $(G125_DESIGN) $(G125_CLOCKS) $(G125_BENCH_ARGS) \
		--flow flow/g125.mk $(G125_TOP_SDC)
	@python3 scripts/eco_design.py designs/$(ENGINE).json $(G125_SRC) $(G125_ENGINE_DESIGN) --clock clk=$(G125_PERIOD) $(G125_BENCH_ARGS) \
		--flow flow/g125.mk $(G125_ENGINE_SDC)

g125-sources: $(G125_DESIGN) $(G125_ENGINE_DESIGN)

# The same sources without the grade's bench patch, so that the locked
# bench still runs as it was released
G125_BENCH_PATCH      := grade/g125/tb.patch
G125_RELEASED_PATCHES := $(filter-out $(G125_BENCH_PATCH),$(G125_PATCHES))
G125_RELEASED_SRC     := $(G125_TOP_BUILD)/released
G125_RELEASED_DESIGN  := $(G125_RELEASED_SRC)/design.json

$(G125_RELEASED_DESIGN): $(G125_TOP_BUILD)/sources.stamp
	@echo "[$(G125_TOP)] patched sources without the grade's bench patch"
	@rm -rf $(G125_RELEASED_SRC) && mkdir -p $(G125_RELEASED_SRC)
	@cp -r rtl tb $(G125_RELEASED_SRC)/
	@for file in $(G125_RELEASED_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(G125_RELEASED_SRC) < $$file \
			|| { echo "$$file does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(G125_RELEASED_SRC) $@ $(G125_CLOCKS) $(G125_BENCH_ARGS) \
		--flow flow/g125.mk $(G125_TOP_SDC)

g125-released-sources: $(G125_RELEASED_DESIGN)

G125_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G125_DESIGN)"))["files"]))' 2>/dev/null)
G125_ENGINE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G125_ENGINE_DESIGN)"))["files"]))' 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Both levels at 8.000 ns; the engine is a black box at the top.

G125_ENGINE_NET := $(G125_ENGINE_BUILD)/synth/netlist.v
G125_TOP_NET    := $(G125_TOP_BUILD)/synth/netlist.v

$(eval $(call stamp,$(G125_ENGINE_BUILD)/synth.stamp,$(G125_TOP_BUILD)/sources.stamp $(G125_ENGINE_SDC) tools/synth.tcl,$(SYNTH_CMD) $(KIT_LIB_ss)))
$(eval $(call stamp,$(G125_TOP_BUILD)/synth.stamp,$(G125_TOP_BUILD)/sources.stamp $(G125_TOP_SDC) $(SRAM_LIB) tools/synth.tcl,$(SYNTH_CMD) $(KIT_LIB_ss)))

$(G125_ENGINE_NET): private RTL_INCLUDE := $(G125_SRC)/rtl
$(G125_ENGINE_NET): $(G125_ENGINE_BUILD)/synth.stamp $(G125_ENGINE_DESIGN)
	@echo "[$(G125_ENGINE)] synthesis"
	@$(call run_synthesis,$(ENGINE),$(G125_ENGINE_RTL),$(G125_ENGINE_SDC),$(KIT_LIB_ss),$(KIT_TECH_LEF) $(KIT_CELL_LEF),,$(G125_ENGINE_BUILD)/synth)

$(G125_TOP_NET): private RTL_INCLUDE := $(G125_SRC)/rtl
$(G125_TOP_NET): $(G125_TOP_BUILD)/synth.stamp $(G125_DESIGN)
	@echo "[$(G125_TOP)] synthesis"
	@$(call run_synthesis,$(TOP),$(G125_RTL),$(G125_TOP_SDC),$(KIT_LIB_ss) $(SRAM_LIB),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF),trg_engine,$(G125_TOP_BUILD)/synth)

synth-engine-g125: $(G125_ENGINE_NET)
synth-top-g125: $(G125_TOP_NET)

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The second base's stages, with the port buffers fixed at their pins after
# placement (ports.tcl) and a repair stage on the routed database between
# routing and the final views (eco.tcl), both in flow/trg_engine_g125/.

G125_ENGINE_ENV      := STAGE_DESIGN=$(ENGINE) STAGE_SDC=$(G125_ENGINE_SDC)
G125_ENGINE_SETTINGS := flow/$(G125_ENGINE)/settings.tcl flow/$(ENGINE_B2)/settings.tcl flow/$(ENGINE)/settings.tcl \
                        flow/load.tcl $(G125_ENGINE_SDC) flow/scan/swap.tcl flow/scan/stitch.tcl \
                        flow/$(ENGINE_B2)/spare_groups.txt $(SPARE_SCRIPTS)
G125_ENGINE_ROUTE_SETTINGS := $(G125_ENGINE_SETTINGS) flow/$(G125_ENGINE)/summary.tcl flow/$(ENGINE)/summary.tcl $(PNR_HOOKS)

$(eval $(call stage,$(G125_ENGINE),floorplan,flow/$(ENGINE)/floorplan.tcl,$(G125_ENGINE_NET),$(G125_ENGINE_SETTINGS),,$(G125_ENGINE_ENV)))
$(eval $(call stage,$(G125_ENGINE),pdn,flow/$(ENGINE)/pdn.tcl,$(G125_ENGINE_BUILD)/floorplan.odb,$(G125_ENGINE_SETTINGS),,$(G125_ENGINE_ENV)))
$(eval $(call stage,$(G125_ENGINE),spares,flow/spares/insert.tcl,$(G125_ENGINE_BUILD)/pdn.odb,$(G125_ENGINE_SETTINGS),$(G125_ENGINE_BUILD)/spares.odb $(G125_ENGINE_BUILD)/spares.txt,$(G125_ENGINE_ENV)))
$(eval $(call stage,$(G125_ENGINE),place,flow/$(ENGINE)/place.tcl,$(G125_ENGINE_BUILD)/spares.odb,$(G125_ENGINE_SETTINGS),$(G125_ENGINE_BUILD)/place.odb $(G125_ENGINE_BUILD)/place.def $(G125_ENGINE_BUILD)/place.v $(G125_ENGINE_BUILD)/scan_chains.txt,$(G125_ENGINE_ENV)))
$(eval $(call stage,$(G125_ENGINE),ports,flow/$(G125_ENGINE)/ports.tcl,$(G125_ENGINE_BUILD)/place.odb,$(G125_ENGINE_SETTINGS),,$(G125_ENGINE_ENV)))
$(eval $(call stage,$(G125_ENGINE),cts,flow/$(ENGINE)/cts.tcl,$(G125_ENGINE_BUILD)/ports.odb,$(G125_ENGINE_ROUTE_SETTINGS),,$(G125_ENGINE_ENV)))
$(eval $(call stage,$(G125_ENGINE),groute,flow/$(ENGINE)/groute.tcl,$(G125_ENGINE_BUILD)/cts.odb,$(G125_ENGINE_ROUTE_SETTINGS),,$(G125_ENGINE_ENV)))
$(eval $(call stage,$(G125_ENGINE),route,flow/$(ENGINE)/route.tcl,$(G125_ENGINE_BUILD)/groute.odb,$(G125_ENGINE_ROUTE_SETTINGS),$(G125_ENGINE_BUILD)/route.odb $(G125_ENGINE_BUILD)/route_ss.spef $(G125_ENGINE_BUILD)/route_ff.spef,$(G125_ENGINE_ENV)))

G125_ENGINE_FINAL := $(G125_ENGINE_BUILD)/final.odb
G125_ENGINE_FINAL_OUTPUTS := $(G125_ENGINE_FINAL) $(G125_ENGINE_BUILD)/final.def $(G125_ENGINE_BUILD)/final.v \
	$(foreach corner,ss tt ff,$(G125_ENGINE_BUILD)/final_$(corner).spef) $(G125_ENGINE_BUILD)/final.router.gds
G125_ENGINE_GDS   := $(G125_ENGINE_BUILD)/final.gds

$(eval $(call stage,$(G125_ENGINE),eco,flow/$(G125_ENGINE)/eco.tcl,$(G125_ENGINE_BUILD)/route.odb,$(G125_ENGINE_ROUTE_SETTINGS) $(G125_ENGINE_BUILD)/route_ss.spef $(G125_ENGINE_BUILD)/route_ff.spef,,$(G125_ENGINE_ENV) ECO_SPEF_PREFIX=$(G125_ENGINE_BUILD)/route))
$(eval $(call stage,$(G125_ENGINE),final,flow/$(ENGINE)/final.tcl,$(G125_ENGINE_BUILD)/eco.odb,$(G125_ENGINE_ROUTE_SETTINGS),$(G125_ENGINE_FINAL_OUTPUTS),$(G125_ENGINE_ENV)))

$(G125_ENGINE_GDS): $(G125_ENGINE_BUILD)/final.router.gds flow/$(ENGINE)/pin_shapes.py
	@echo "[$(G125_ENGINE)] pin shapes"
	@klayout -b -r flow/$(ENGINE)/pin_shapes.py -rd input=$< -rd output=$@ > $(G125_ENGINE_BUILD)/pin_shapes.log 2>&1 \
		|| { cat $(G125_ENGINE_BUILD)/pin_shapes.log; rm -f $@; exit 1; }

place-engine-g125: $(G125_ENGINE_BUILD)/place.odb
groute-engine-g125: $(G125_ENGINE_BUILD)/groute.odb
final-engine-g125: $(G125_ENGINE_FINAL) $(G125_ENGINE_GDS)

# Views for the top, one session for each corner (with several corners
# loaded, every view would take the slow corner's clock-to-output), from the
# grade's constraints without driving cells.
G125_ENGINE_ABSTRACT_SDC := $(G125_ENGINE_BUILD)/abstract.sdc

$(G125_ENGINE_ABSTRACT_SDC): $(G125_ENGINE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(eval $(call stage,$(G125_ENGINE),abstract,flow/$(ENGINE)/abstract_lef.tcl,$(G125_ENGINE_FINAL),flow/load.tcl $(G125_ENGINE_ABSTRACT_SDC),$(G125_ENGINE_BUILD)/abstract.lef,LEVEL=$(ENGINE) STAGE_SDC=$(G125_ENGINE_ABSTRACT_SDC)))
$(foreach corner,ss tt ff,$(eval $(call stage,$(G125_ENGINE),abstract_$(corner),flow/$(ENGINE)/abstract_lib.tcl,$(G125_ENGINE_FINAL),flow/load.tcl $(G125_ENGINE_ABSTRACT_SDC) $(G125_ENGINE_BUILD)/final_$(corner).spef,$(G125_ENGINE_BUILD)/abstract_$(corner).lib,LEVEL=$(ENGINE) STAGE_SDC=$(G125_ENGINE_ABSTRACT_SDC) STAGE_SPEF=$(G125_ENGINE_BUILD)/final_$(corner).spef CORNERS=$(corner))))

G125_ENGINE_VIEW_LEF    := $(G125_ENGINE_BUILD)/abstract.lef
G125_ENGINE_VIEW_LIB_ss := $(G125_ENGINE_BUILD)/abstract_ss.lib
G125_ENGINE_VIEW_LIB_tt := $(G125_ENGINE_BUILD)/abstract_tt.lib
G125_ENGINE_VIEW_LIB_ff := $(G125_ENGINE_BUILD)/abstract_ff.lib
G125_ENGINE_VIEW_LIBS   := $(G125_ENGINE_VIEW_LIB_ss) $(G125_ENGINE_VIEW_LIB_tt) $(G125_ENGINE_VIEW_LIB_ff)
G125_ENGINE_BUDGET_LIB  := $(G125_ENGINE_BUILD)/budget_ss.lib

$(G125_ENGINE_BUDGET_LIB): scripts/budget_view.py $(G125_ENGINE_VIEW_LIB_ss) $(G125_ENGINE_SDC) $(G125_TOP_SDC)
	python3 $< $(G125_ENGINE_VIEW_LIB_ss) $(G125_ENGINE_SDC) $(G125_TOP_SDC) $@ --skip 'scan_.*' test_mode

abstract-engine-g125: $(G125_ENGINE_VIEW_LEF) $(G125_ENGINE_VIEW_LIBS) $(G125_ENGINE_BUDGET_LIB)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

G125_TOP_VIEWS    := $(SRAM_LIB) $(SRAM_LEF) $(G125_ENGINE_VIEW_LEF) $(G125_ENGINE_VIEW_LIBS) $(G125_ENGINE_BUDGET_LIB)
G125_TOP_SETTINGS := flow/$(G125_TOP)/settings.tcl flow/$(TOP_B2)/settings.tcl flow/$(TOP)/settings.tcl flow/load.tcl \
                     $(G125_TOP_SDC) $(G125_TOP_VIEWS) flow/scan/swap.tcl flow/scan/stitch.tcl \
                     flow/$(TOP_B2)/spare_groups.txt $(SPARE_SCRIPTS)
G125_TOP_ENV      := STAGE_DESIGN=$(TOP) STAGE_SDC=$(G125_TOP_SDC) \
                     STAGE_LEFS="$(SRAM_LEF) $(G125_ENGINE_VIEW_LEF)" \
                     STAGE_LIBS_ss="$(SRAM_LIB) $(G125_ENGINE_BUDGET_LIB)" \
                     STAGE_LIBS_tt="$(SRAM_LIB) $(G125_ENGINE_VIEW_LIB_tt)" \
                     STAGE_LIBS_ff="$(SRAM_LIB) $(G125_ENGINE_VIEW_LIB_ff)"
G125_TOP_ROUTE_SETTINGS := $(G125_TOP_SETTINGS) flow/$(G125_TOP)/clocks.tcl flow/$(TOP_B2)/clocks.tcl flow/$(TOP)/clocks.tcl $(TOP_PNR_HOOKS)

$(eval $(call stage,$(G125_TOP),floorplan,flow/$(TOP)/floorplan.tcl,$(G125_TOP_NET),$(G125_TOP_SETTINGS) flow/$(G125_TOP)/pins.tcl flow/$(TOP_B2)/pins.tcl flow/$(TOP)/pins.tcl,,$(G125_TOP_ENV)))
$(eval $(call stage,$(G125_TOP),pdn,flow/$(TOP)/pdn.tcl,$(G125_TOP_BUILD)/floorplan.odb,$(G125_TOP_SETTINGS),,$(G125_TOP_ENV)))
$(eval $(call stage,$(G125_TOP),spares,flow/spares/insert.tcl,$(G125_TOP_BUILD)/pdn.odb,$(G125_TOP_SETTINGS),$(G125_TOP_BUILD)/spares.odb $(G125_TOP_BUILD)/spares.txt,$(G125_TOP_ENV)))
$(eval $(call stage,$(G125_TOP),place,flow/$(TOP)/place.tcl,$(G125_TOP_BUILD)/spares.odb,$(G125_TOP_SETTINGS),$(G125_TOP_BUILD)/place.odb $(G125_TOP_BUILD)/place.def $(G125_TOP_BUILD)/place.v $(G125_TOP_BUILD)/scan_chains.txt,$(G125_TOP_ENV)))
$(eval $(call stage,$(G125_TOP),gates,flow/$(G125_TOP)/gates.tcl,$(G125_TOP_BUILD)/place.odb,$(G125_TOP_SETTINGS),,$(G125_TOP_ENV)))
$(eval $(call stage,$(G125_TOP),cts,flow/$(TOP)/cts.tcl,$(G125_TOP_BUILD)/gates.odb,$(G125_TOP_ROUTE_SETTINGS),,$(G125_TOP_ENV)))
$(eval $(call stage,$(G125_TOP),groute,flow/$(TOP)/groute.tcl,$(G125_TOP_BUILD)/cts.odb,$(G125_TOP_ROUTE_SETTINGS),,$(G125_TOP_ENV)))
$(eval $(call stage,$(G125_TOP),route,flow/$(TOP)/route.tcl,$(G125_TOP_BUILD)/groute.odb,$(G125_TOP_ROUTE_SETTINGS),,$(G125_TOP_ENV)))
$(eval $(call stage,$(G125_TOP),eco,flow/$(TOP)/eco.tcl,$(G125_TOP_BUILD)/route.odb,$(G125_TOP_ROUTE_SETTINGS),,$(G125_TOP_ENV) CORNERS="ss tt ff" ECO_SPEF_PREFIX=$(G125_TOP_BUILD)/route))

G125_TOP_FINAL         := $(G125_TOP_BUILD)/final.odb
G125_TOP_FINAL_OUTPUTS := $(G125_TOP_FINAL) $(G125_TOP_BUILD)/final.def $(G125_TOP_BUILD)/final.v \
                          $(foreach corner,ss tt ff,$(G125_TOP_BUILD)/final_$(corner).spef) $(G125_TOP_BUILD)/final.router.gds
G125_TOP_GDS           := $(G125_TOP_BUILD)/final.gds
G125_TOP_GDS_CELLS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                          $(SRAM_KIT)/gds/$(SRAM).gds $(G125_ENGINE_GDS)

$(eval $(call stage,$(G125_TOP),final,flow/$(TOP)/finish.tcl,$(G125_TOP_BUILD)/eco.odb,$(G125_TOP_ROUTE_SETTINGS) $(G125_TOP_GDS_CELLS),$(G125_TOP_FINAL_OUTPUTS),$(G125_TOP_ENV) TOP_GDS_CELLS="$(G125_TOP_GDS_CELLS)"))

$(G125_TOP_GDS): $(G125_TOP_BUILD)/final.router.gds flow/$(ENGINE)/pin_shapes.py
	@echo "[$(G125_TOP)] pin shapes"
	@klayout -b -r flow/$(ENGINE)/pin_shapes.py -rd input=$< -rd output=$@ > $(G125_TOP_BUILD)/pin_shapes.log 2>&1 \
		|| { cat $(G125_TOP_BUILD)/pin_shapes.log; rm -f $@; exit 1; }

place-top-g125: $(G125_TOP_BUILD)/place.odb
groute-top-g125: $(G125_TOP_BUILD)/groute.odb
final-top-g125: $(G125_TOP_FINAL) $(G125_TOP_GDS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Each routed netlist against the grade's patched RTL in function mode.

equiv-engine-g125: private RTL_INCLUDE := $(G125_SRC)/rtl
equiv-engine-g125: $(G125_ENGINE_FINAL)
	$(call run_equivalence,$(ENGINE),$(G125_ENGINE_RTL),$(G125_ENGINE_BUILD)/final.v,$(G125_ENGINE_BUILD)/synth/stages,$(KIT_LIB_ss),,$(G125_ENGINE_BUILD)/equiv,clk,scan_en=0 test_mode=0,scan_out)

equiv-top-g125: private RTL_INCLUDE := $(G125_SRC)/rtl
equiv-top-g125: $(G125_TOP_FINAL) $(G125_TOP_NET) $(SRAM_LIB)
	$(call run_equivalence,$(TOP),$(G125_RTL),$(G125_TOP_BUILD)/final.v,$(G125_TOP_BUILD)/synth/stages,$(KIT_LIB_ss) $(realpath $(SRAM_LIB)),trg_engine,$(G125_TOP_BUILD)/equiv,clk axi_clk,scan_en=0 test_mode=0,scan_out)

# ----------------------------------------------------------------------------
# Setup slack by path class
# ----------------------------------------------------------------------------
# Placed databases against the exit bar of the timing work (G125_CLASS_TARGET,
# with the placement's wire estimate), routed ones against zero with their
# parasitics. make classes-g125 prints the placed tables.

G125_CLASS_TARGET := 0.45
G125_CLASS_SCRIPTS := flow/classes.tcl flow/load.tcl

$(eval $(call stage,$(G125_ENGINE),classes_place,flow/classes.tcl,$(G125_ENGINE_BUILD)/place.odb,$(G125_CLASS_SCRIPTS) flow/$(G125_ENGINE)/classes.txt $(G125_ENGINE_SDC),$(G125_ENGINE_BUILD)/classes_place.txt,$(G125_ENGINE_ENV) CLASS_TABLE=flow/$(G125_ENGINE)/classes.txt CLASS_TARGET=$(G125_CLASS_TARGET)))
$(eval $(call stage,$(G125_ENGINE),classes_final,flow/classes.tcl,$(G125_ENGINE_FINAL),$(G125_CLASS_SCRIPTS) flow/$(G125_ENGINE)/classes.txt $(G125_ENGINE_SDC) $(G125_ENGINE_BUILD)/final_ss.spef,$(G125_ENGINE_BUILD)/classes_final.txt,$(G125_ENGINE_ENV) CLASS_TABLE=flow/$(G125_ENGINE)/classes.txt CLASS_TARGET=0 STAGE_SPEF=$(G125_ENGINE_BUILD)/final_ss.spef))
$(eval $(call stage,$(G125_TOP),classes_place,flow/classes.tcl,$(G125_TOP_BUILD)/gates.odb,$(G125_CLASS_SCRIPTS) flow/$(G125_TOP)/classes.txt $(G125_TOP_SETTINGS),$(G125_TOP_BUILD)/classes_place.txt,$(G125_TOP_ENV) CLASS_TABLE=flow/$(G125_TOP)/classes.txt CLASS_TARGET=$(G125_CLASS_TARGET)))
$(eval $(call stage,$(G125_TOP),classes_final,flow/classes.tcl,$(G125_TOP_FINAL),$(G125_CLASS_SCRIPTS) flow/$(G125_TOP)/classes.txt $(G125_TOP_SETTINGS) $(G125_TOP_BUILD)/final_ss.spef,$(G125_TOP_BUILD)/classes_final.txt,$(G125_TOP_ENV) CLASS_TABLE=flow/$(G125_TOP)/classes.txt CLASS_TARGET=0 STAGE_SPEF=$(G125_TOP_BUILD)/final_ss.spef))

.PHONY: classes-g125 classes-final-g125 check-classes-g125
classes-g125: $(G125_ENGINE_BUILD)/classes_place.txt $(G125_TOP_BUILD)/classes_place.txt
	@cat $^

# The exit bar of the timing work, on the placed tables of both levels
check-classes-g125: $(G125_ENGINE_BUILD)/classes_place.txt $(G125_TOP_BUILD)/classes_place.txt
	python3 scripts/check_classes.py $^ --target $(G125_CLASS_TARGET)

classes-final-g125: $(G125_ENGINE_BUILD)/classes_final.txt $(G125_TOP_BUILD)/classes_final.txt
	@cat $^

# ----------------------------------------------------------------------------
# Early checks
# ----------------------------------------------------------------------------

.PHONY: early-engine-g125 early-top-g125
early-engine-g125: $(G125_ENGINE_BUILD)/place.def
	$(SIGNOFF) run signoff/$(G125_ENGINE).toml $(IR_NO_LAYOUT) --early $< --out $(SIGNOFF_OUT)/$(G125_ENGINE).early

early-top-g125: $(G125_TOP_BUILD)/place.def
	$(SIGNOFF) run signoff/$(G125_TOP).toml $(IR_NO_LAYOUT) --early $< --out $(SIGNOFF_OUT)/$(G125_TOP).early
