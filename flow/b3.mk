# ============================================================================
# b3.mk: the third base, trg_engine_b3 and trg_top_b3, on a smaller die
# ============================================================================
# Release 1.3's function at 108 MHz: the released RTL with ECO 1's and
# ECO 2's patches and then the third base's own structural patch
# (base/b3/), synthesized at both levels with the released constraints, and
# laid out with the second base's spare plan in an outline of its own. The
# levels keep the module names trg_engine and trg_top (STAGE_DESIGN).

B3_ENGINE       := trg_engine_b3
B3_TOP          := trg_top_b3
B3_ENGINE_BUILD := $(BUILD)/$(B3_ENGINE)
B3_TOP_BUILD    := $(BUILD)/$(B3_TOP)
B3_SRC          := $(B3_TOP_BUILD)/src
B3_PATCHES      := $(ECO2_PATCHES) $(sort $(wildcard base/b3/*.patch))

.PHONY: b3-sources synth-engine-b3 synth-top-b3 place-engine-b3 place-top-b3 groute-engine-b3 groute-top-b3
.PHONY: final-engine-b3 abstract-engine-b3 final-top-b3 equiv-engine-b3 equiv-top-b3 spare-plan-b3

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# A fresh copy of rtl/ and tb/ takes ECO 1's, ECO 2's and the third base's
# patches in that order. The bench is the released one with both ECOs'
# bench patches, at the released period.

B3_DESIGN        := $(B3_TOP_BUILD)/design.json
B3_ENGINE_DESIGN := $(B3_ENGINE_BUILD)/design.json

$(eval $(call stamp,$(B3_TOP_BUILD)/sources.stamp,$(wildcard rtl/*) $(wildcard tb/*.sv tb/*.svh tb/*.json tb/models/*) $(B3_PATCHES) design.json designs/$(ENGINE).json scripts/eco_design.py,patch -p1 $(TOP_SDC) $(ENGINE_SDC)))

$(B3_DESIGN) $(B3_ENGINE_DESIGN) &: $(B3_TOP_BUILD)/sources.stamp
	@echo "[$(B3_TOP)] patched sources"
	@rm -rf $(B3_SRC) && mkdir -p $(B3_SRC) $(B3_ENGINE_BUILD)
	@cp -r rtl tb $(B3_SRC)/
	@for file in $(B3_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(B3_SRC) < $$file \
			|| { echo "$$file does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(B3_SRC) $(B3_DESIGN) --flow flow/b3.mk $(TOP_SDC)
	@python3 scripts/eco_design.py designs/$(ENGINE).json $(B3_SRC) $(B3_ENGINE_DESIGN) --flow flow/b3.mk $(ENGINE_SDC)

b3-sources: $(B3_DESIGN) $(B3_ENGINE_DESIGN)

B3_RTL        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B3_DESIGN)"))["files"]))' 2>/dev/null)
B3_ENGINE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B3_ENGINE_DESIGN)"))["files"]))' 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

B3_ENGINE_NET := $(B3_ENGINE_BUILD)/synth/netlist.v
B3_TOP_NET    := $(B3_TOP_BUILD)/synth/netlist.v

$(eval $(call stamp,$(B3_ENGINE_BUILD)/synth.stamp,$(B3_TOP_BUILD)/sources.stamp $(ENGINE_SDC) tools/synth.tcl,$(SYNTH_CMD) $(KIT_LIB_ss)))
$(eval $(call stamp,$(B3_TOP_BUILD)/synth.stamp,$(B3_TOP_BUILD)/sources.stamp $(TOP_SDC) $(SRAM_LIB) tools/synth.tcl,$(SYNTH_CMD) $(KIT_LIB_ss)))

$(B3_ENGINE_NET): private RTL_INCLUDE := $(B3_SRC)/rtl
$(B3_ENGINE_NET): $(B3_ENGINE_BUILD)/synth.stamp $(B3_ENGINE_DESIGN)
	@echo "[$(B3_ENGINE)] synthesis"
	@$(call run_synthesis,$(ENGINE),$(B3_ENGINE_RTL),$(ENGINE_SDC),$(KIT_LIB_ss),$(KIT_TECH_LEF) $(KIT_CELL_LEF),,$(B3_ENGINE_BUILD)/synth)

$(B3_TOP_NET): private RTL_INCLUDE := $(B3_SRC)/rtl
$(B3_TOP_NET): $(B3_TOP_BUILD)/synth.stamp $(B3_DESIGN)
	@echo "[$(B3_TOP)] synthesis"
	@$(call run_synthesis,$(TOP),$(B3_RTL),$(TOP_SDC),$(KIT_LIB_ss) $(SRAM_LIB),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF),trg_engine,$(B3_TOP_BUILD)/synth)

synth-engine-b3: $(B3_ENGINE_NET)
synth-top-b3: $(B3_TOP_NET)

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# Release 1.0's stage scripts with the third base's outline and pin spans,
# the second base's spare stage, and a repair stage on the routed database.

B3_ENGINE_ENV      := STAGE_DESIGN=$(ENGINE)
B3_ENGINE_SETTINGS := flow/$(B3_ENGINE)/settings.tcl flow/$(ENGINE_B2)/settings.tcl flow/$(ENGINE)/settings.tcl \
                      flow/load.tcl $(ENGINE_SDC) flow/scan/swap.tcl flow/scan/stitch.tcl \
                      flow/$(B3_ENGINE)/spare_groups.txt $(SPARE_SCRIPTS)
B3_ENGINE_ROUTE_SETTINGS := $(B3_ENGINE_SETTINGS) flow/$(B3_ENGINE)/summary.tcl flow/$(ENGINE)/summary.tcl $(PNR_HOOKS)

$(eval $(call stage,$(B3_ENGINE),floorplan,flow/$(ENGINE)/floorplan.tcl,$(B3_ENGINE_NET),$(B3_ENGINE_SETTINGS),,$(B3_ENGINE_ENV)))
$(eval $(call stage,$(B3_ENGINE),pdn,flow/$(ENGINE)/pdn.tcl,$(B3_ENGINE_BUILD)/floorplan.odb,$(B3_ENGINE_SETTINGS),,$(B3_ENGINE_ENV)))
$(eval $(call stage,$(B3_ENGINE),spares,flow/spares/insert.tcl,$(B3_ENGINE_BUILD)/pdn.odb,$(B3_ENGINE_SETTINGS),$(B3_ENGINE_BUILD)/spares.odb $(B3_ENGINE_BUILD)/spares.txt,$(B3_ENGINE_ENV)))
$(eval $(call stage,$(B3_ENGINE),place,flow/$(ENGINE)/place.tcl,$(B3_ENGINE_BUILD)/spares.odb,$(B3_ENGINE_SETTINGS),$(B3_ENGINE_BUILD)/place.odb $(B3_ENGINE_BUILD)/place.def $(B3_ENGINE_BUILD)/place.v $(B3_ENGINE_BUILD)/scan_chains.txt,$(B3_ENGINE_ENV)))
$(eval $(call stage,$(B3_ENGINE),cts,flow/$(ENGINE)/cts.tcl,$(B3_ENGINE_BUILD)/place.odb,$(B3_ENGINE_ROUTE_SETTINGS),,$(B3_ENGINE_ENV)))
$(eval $(call stage,$(B3_ENGINE),groute,flow/$(ENGINE)/groute.tcl,$(B3_ENGINE_BUILD)/cts.odb,$(B3_ENGINE_ROUTE_SETTINGS),,$(B3_ENGINE_ENV)))
$(eval $(call stage,$(B3_ENGINE),route,flow/$(ENGINE)/route.tcl,$(B3_ENGINE_BUILD)/groute.odb,$(B3_ENGINE_ROUTE_SETTINGS),,$(B3_ENGINE_ENV)))

B3_ENGINE_FINAL := $(B3_ENGINE_BUILD)/final.odb
B3_ENGINE_FINAL_OUTPUTS := $(B3_ENGINE_FINAL) $(B3_ENGINE_BUILD)/final.def $(B3_ENGINE_BUILD)/final.v \
	$(foreach corner,ss tt ff,$(B3_ENGINE_BUILD)/final_$(corner).spef) $(B3_ENGINE_BUILD)/final.router.gds
B3_ENGINE_GDS   := $(B3_ENGINE_BUILD)/final.gds

$(eval $(call stage,$(B3_ENGINE),final,flow/$(ENGINE)/final.tcl,$(B3_ENGINE_BUILD)/route.odb,$(B3_ENGINE_ROUTE_SETTINGS),$(B3_ENGINE_FINAL_OUTPUTS),$(B3_ENGINE_ENV)))

$(eval $(call stamp,$(B3_ENGINE_BUILD)/pin_shapes.stamp,$(B3_ENGINE_BUILD)/final.router.gds flow/$(ENGINE)/pin_shapes.py,klayout))

$(B3_ENGINE_GDS): $(B3_ENGINE_BUILD)/pin_shapes.stamp
	@echo "[$(B3_ENGINE)] pin shapes"
	@klayout -b -r flow/$(ENGINE)/pin_shapes.py -rd input=$(B3_ENGINE_BUILD)/final.router.gds -rd output=$@ \
		> $(B3_ENGINE_BUILD)/pin_shapes.log 2>&1 || { cat $(B3_ENGINE_BUILD)/pin_shapes.log; rm -f $@; exit 1; }

place-engine-b3: $(B3_ENGINE_BUILD)/place.odb
groute-engine-b3: $(B3_ENGINE_BUILD)/groute.odb
final-engine-b3: $(B3_ENGINE_FINAL) $(B3_ENGINE_GDS)

# Views for the top, one session for each corner (with several corners
# loaded, every view would take the slow corner's clock-to-output), from the
# released constraints without driving cells.
B3_ENGINE_ABSTRACT_SDC := $(B3_ENGINE_BUILD)/abstract.sdc

$(eval $(call stamp,$(B3_ENGINE_BUILD)/abstract_sdc.stamp,$(ENGINE_SDC),grep -v set_driving_cell))

$(B3_ENGINE_ABSTRACT_SDC): $(B3_ENGINE_BUILD)/abstract_sdc.stamp
	grep -v '^set_driving_cell' $(ENGINE_SDC) > $@

$(eval $(call stage,$(B3_ENGINE),abstract,flow/$(ENGINE)/abstract_lef.tcl,$(B3_ENGINE_FINAL),flow/load.tcl $(B3_ENGINE_ABSTRACT_SDC),$(B3_ENGINE_BUILD)/abstract.lef,LEVEL=$(ENGINE) STAGE_SDC=$(B3_ENGINE_ABSTRACT_SDC)))
$(foreach corner,ss tt ff,$(eval $(call stage,$(B3_ENGINE),abstract_$(corner),flow/$(ENGINE)/abstract_lib.tcl,$(B3_ENGINE_FINAL),flow/load.tcl $(B3_ENGINE_ABSTRACT_SDC) $(B3_ENGINE_BUILD)/final_$(corner).spef,$(B3_ENGINE_BUILD)/abstract_$(corner).lib,LEVEL=$(ENGINE) STAGE_SDC=$(B3_ENGINE_ABSTRACT_SDC) STAGE_SPEF=$(B3_ENGINE_BUILD)/final_$(corner).spef CORNERS=$(corner))))

B3_ENGINE_VIEW_LEF    := $(B3_ENGINE_BUILD)/abstract.lef
B3_ENGINE_VIEW_LIB_ss := $(B3_ENGINE_BUILD)/abstract_ss.lib
B3_ENGINE_VIEW_LIB_tt := $(B3_ENGINE_BUILD)/abstract_tt.lib
B3_ENGINE_VIEW_LIB_ff := $(B3_ENGINE_BUILD)/abstract_ff.lib
B3_ENGINE_VIEW_LIBS   := $(B3_ENGINE_VIEW_LIB_ss) $(B3_ENGINE_VIEW_LIB_tt) $(B3_ENGINE_VIEW_LIB_ff)
B3_ENGINE_BUDGET_LIB  := $(B3_ENGINE_BUILD)/budget_ss.lib

$(eval $(call stamp,$(B3_ENGINE_BUILD)/budget.stamp,scripts/budget_view.py $(B3_ENGINE_VIEW_LIB_ss) $(ENGINE_SDC) $(TOP_SDC),budget_view))

$(B3_ENGINE_BUDGET_LIB): $(B3_ENGINE_BUILD)/budget.stamp
	python3 scripts/budget_view.py $(B3_ENGINE_VIEW_LIB_ss) $(ENGINE_SDC) $(TOP_SDC) $@ --skip 'scan_.*' test_mode

abstract-engine-b3: $(B3_ENGINE_VIEW_LEF) $(B3_ENGINE_VIEW_LIBS) $(B3_ENGINE_BUDGET_LIB)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The third base's floorplan and pins, the second base's stage scripts, and
# the grade's clock-gate stage, which puts the bank's gates at the centre of
# their loads before the tree.

# The top's router reads the partition's view with each pin's gate area
# for any layer. The view gives it for met4 only, where the pins reach the
# gates inside, so the router's antenna check at the top saw no gate behind
# the met3 wires that end on the pins, while the sign-off command found
# them up to 3.2 times over the ratio limit (run BS2).
B3_ENGINE_ROUTE_LEF := $(B3_ENGINE_BUILD)/abstract_route.lef

$(eval $(call stamp,$(B3_ENGINE_BUILD)/abstract_route.stamp,$(B3_ENGINE_VIEW_LEF),sed ANTENNAGATEAREA))

$(B3_ENGINE_ROUTE_LEF): $(B3_ENGINE_BUILD)/abstract_route.stamp
	sed -E 's/^( *ANTENNAGATEAREA +[0-9.]+) +LAYER +[a-z0-9]+ *;/\1 ;/' $(B3_ENGINE_VIEW_LEF) > $@.new
	@grep -q 'ANTENNAGATEAREA' $@.new || { echo "$@: no gate area in the view"; rm -f $@.new; exit 1; }
	mv $@.new $@

B3_TOP_VIEWS    := $(SRAM_LIB) $(SRAM_LEF) $(B3_ENGINE_ROUTE_LEF) $(B3_ENGINE_VIEW_LIBS) $(B3_ENGINE_BUDGET_LIB)
B3_TOP_SETTINGS := flow/$(B3_TOP)/settings.tcl flow/$(TOP_B2)/settings.tcl flow/$(TOP)/settings.tcl flow/load.tcl \
                   $(TOP_SDC) $(B3_TOP_VIEWS) flow/scan/swap.tcl flow/scan/stitch.tcl \
                   flow/$(B3_TOP)/spare_groups.txt $(SPARE_SCRIPTS)
B3_TOP_ENV      := STAGE_DESIGN=$(TOP) STAGE_SDC=$(TOP_SDC) \
                   STAGE_LEFS="$(SRAM_LEF) $(B3_ENGINE_ROUTE_LEF)" \
                   STAGE_LIBS_ss="$(SRAM_LIB) $(B3_ENGINE_BUDGET_LIB)" \
                   STAGE_LIBS_tt="$(SRAM_LIB) $(B3_ENGINE_VIEW_LIB_tt)" \
                   STAGE_LIBS_ff="$(SRAM_LIB) $(B3_ENGINE_VIEW_LIB_ff)"
B3_TOP_ROUTE_SETTINGS := $(B3_TOP_SETTINGS) flow/$(B3_TOP)/clocks.tcl flow/$(TOP_B2)/clocks.tcl flow/$(TOP)/clocks.tcl $(TOP_PNR_HOOKS)

$(eval $(call stage,$(B3_TOP),floorplan,flow/$(B3_TOP)/floorplan.tcl,$(B3_TOP_NET),$(B3_TOP_SETTINGS) flow/$(B3_TOP)/pins.tcl,$(B3_TOP_BUILD)/floorplan.odb $(B3_TOP_BUILD)/floorplan.def,$(B3_TOP_ENV)))
$(eval $(call stage,$(B3_TOP),pdn,flow/$(TOP)/pdn.tcl,$(B3_TOP_BUILD)/floorplan.odb,$(B3_TOP_SETTINGS),,$(B3_TOP_ENV)))
$(eval $(call stage,$(B3_TOP),spares,flow/spares/insert.tcl,$(B3_TOP_BUILD)/pdn.odb,$(B3_TOP_SETTINGS),$(B3_TOP_BUILD)/spares.odb $(B3_TOP_BUILD)/spares.txt,$(B3_TOP_ENV)))
$(eval $(call stage,$(B3_TOP),place,flow/$(B3_TOP)/place.tcl,$(B3_TOP_BUILD)/spares.odb,$(B3_TOP_SETTINGS),$(B3_TOP_BUILD)/place.odb $(B3_TOP_BUILD)/place.def $(B3_TOP_BUILD)/place.v $(B3_TOP_BUILD)/scan_chains.txt,$(B3_TOP_ENV)))
$(eval $(call stage,$(B3_TOP),gates,flow/$(G125_TOP)/gates.tcl,$(B3_TOP_BUILD)/place.odb,$(B3_TOP_SETTINGS),,$(B3_TOP_ENV)))
$(eval $(call stage,$(B3_TOP),cts,flow/$(TOP)/cts.tcl,$(B3_TOP_BUILD)/gates.odb,$(B3_TOP_ROUTE_SETTINGS),,$(B3_TOP_ENV)))
$(eval $(call stage,$(B3_TOP),clock_pins,flow/$(B3_TOP)/clock_pins.tcl,$(B3_TOP_BUILD)/cts.odb,$(B3_TOP_ROUTE_SETTINGS),,$(B3_TOP_ENV) CORNERS="ss tt ff"))
$(eval $(call stage,$(B3_TOP),groute,flow/$(TOP)/groute.tcl,$(B3_TOP_BUILD)/clock_pins.odb,$(B3_TOP_ROUTE_SETTINGS),,$(B3_TOP_ENV)))
$(eval $(call stage,$(B3_TOP),route,flow/$(B3_TOP)/route.tcl,$(B3_TOP_BUILD)/groute.odb,$(B3_TOP_ROUTE_SETTINGS),,$(B3_TOP_ENV)))
$(eval $(call stage,$(B3_TOP),eco,flow/$(B3_TOP)/eco.tcl,$(B3_TOP_BUILD)/route.odb,$(B3_TOP_ROUTE_SETTINGS),,$(B3_TOP_ENV) CORNERS="ss tt ff" ECO_SPEF_PREFIX=$(B3_TOP_BUILD)/route))

B3_TOP_FINAL         := $(B3_TOP_BUILD)/final.odb
B3_TOP_FINAL_OUTPUTS := $(B3_TOP_FINAL) $(B3_TOP_BUILD)/final.def $(B3_TOP_BUILD)/final.v \
                        $(foreach corner,ss tt ff,$(B3_TOP_BUILD)/final_$(corner).spef) $(B3_TOP_BUILD)/final.router.gds
B3_TOP_GDS           := $(B3_TOP_BUILD)/final.gds
B3_TOP_GDS_CELLS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                        $(SRAM_KIT)/gds/$(SRAM).gds $(B3_ENGINE_GDS)

$(eval $(call stage,$(B3_TOP),final,flow/$(TOP)/finish.tcl,$(B3_TOP_BUILD)/eco.odb,$(B3_TOP_ROUTE_SETTINGS) $(B3_TOP_GDS_CELLS),$(B3_TOP_FINAL_OUTPUTS),$(B3_TOP_ENV) TOP_GDS_CELLS="$(B3_TOP_GDS_CELLS)"))

$(eval $(call stamp,$(B3_TOP_BUILD)/pin_shapes.stamp,$(B3_TOP_BUILD)/final.router.gds flow/$(ENGINE)/pin_shapes.py,klayout))

$(B3_TOP_GDS): $(B3_TOP_BUILD)/pin_shapes.stamp
	@echo "[$(B3_TOP)] pin shapes"
	@klayout -b -r flow/$(ENGINE)/pin_shapes.py -rd input=$(B3_TOP_BUILD)/final.router.gds -rd output=$@ \
		> $(B3_TOP_BUILD)/pin_shapes.log 2>&1 || { cat $(B3_TOP_BUILD)/pin_shapes.log; rm -f $@; exit 1; }

place-top-b3: $(B3_TOP_BUILD)/place.odb
groute-top-b3: $(B3_TOP_BUILD)/groute.odb
final-top-b3: $(B3_TOP_FINAL) $(B3_TOP_GDS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Each routed netlist against the third base's patched RTL in function mode.

equiv-engine-b3: private RTL_INCLUDE := $(B3_SRC)/rtl
equiv-engine-b3: $(B3_ENGINE_FINAL)
	$(call run_equivalence,$(ENGINE),$(B3_ENGINE_RTL),$(B3_ENGINE_BUILD)/final.v,$(B3_ENGINE_BUILD)/synth/stages,$(KIT_LIB_ss),,$(B3_ENGINE_BUILD)/equiv,clk,scan_en=0 test_mode=0,scan_out)

equiv-top-b3: private RTL_INCLUDE := $(B3_SRC)/rtl
equiv-top-b3: $(B3_TOP_FINAL) $(B3_TOP_NET) $(SRAM_LIB)
	$(call run_equivalence,$(TOP),$(B3_RTL),$(B3_TOP_BUILD)/final.v,$(B3_TOP_BUILD)/synth/stages,$(KIT_LIB_ss) $(realpath $(SRAM_LIB)),trg_engine,$(B3_TOP_BUILD)/equiv,clk axi_clk,scan_en=0 test_mode=0,scan_out)

# ----------------------------------------------------------------------------
# Plan of the spare groups
# ----------------------------------------------------------------------------
# Writes the committed plans from the third base's own trial layouts of this
# build, with release 1.2's share, radius and register-file rule. Not part
# of the flow: the layouts read the committed plans.

spare-plan-b3: $(B3_ENGINE_BUILD)/final.def $(B3_TOP_BUILD)/place.def $(B3_ENGINE_VIEW_LEF) $(SRAM_LEF)
	$(SPARE_PLAN) --level $(B3_ENGINE) --def $(B3_ENGINE_BUILD)/final.def --target spare-plan-b3 \
		--source "the routed trial layout of the third base" --output flow/$(B3_ENGINE)/spare_groups.txt
	$(SPARE_PLAN) --level $(B3_TOP) --def $(B3_TOP_BUILD)/place.def --lef $(SRAM_LEF) --lef $(B3_ENGINE_VIEW_LEF) \
		--regfile u_regs. --regfile-radius 100 --edge-keepout 5 --macro-clearance 10 --target spare-plan-b3 \
		--source "the placed trial layout of the third base" --output flow/$(B3_TOP)/spare_groups.txt

# ----------------------------------------------------------------------------
# Nets against tracks and overflow by region
# ----------------------------------------------------------------------------
# The count before placement, from the floorplan, at the released routing
# reserves, and the router's overflow over the same reserves by region.

B3_REGION_LEFS := --lef $(SRAM_LEF) --lef $(B3_ENGINE_VIEW_LEF)

.PHONY: track-table-b3 overflow-b3
track-table-b3: $(B3_TOP_BUILD)/floorplan.def $(B3_ENGINE_VIEW_LEF)
	python3 scripts/track_table.py --def $< --lef $(KIT_CELL_LEF) $(B3_REGION_LEFS) \
		--reserve met1=0.15 --reserve met2=0.10 --reserve met3=0.05 --reserve met4=0.05

overflow-b3: $(B3_TOP_BUILD)/groute.odb
	@if [ -f $(B3_TOP_BUILD)/groute.congestion.rpt ]; then \
		python3 scripts/congestion_regions.py $(B3_TOP_BUILD)/groute.congestion.rpt \
			--def $(B3_TOP_BUILD)/place.def $(B3_REGION_LEFS); \
	else \
		echo "overflow-b3: the router wrote no congestion report, so no edge is over the reserves"; \
	fi
	@grep -A9 'GRT-0096' $(B3_TOP_BUILD)/groute.log | grep '^Total' || { echo "overflow-b3: no final congestion report in the log"; exit 1; }
