# ============================================================================
# b2.mk: the second base, trg_engine_b2 and trg_top_b2, with spare cells
# ============================================================================
# The second base is release 1.1's design with ECO 1 synthesized and spare
# groups at both levels. Its sources are the ECO level's patched copy of rtl/
# and tb/ (flow/eco1.mk). The engine's RTL is release 1.0's, so the partition
# starts from the 1.0 partition's netlist; the top starts from the patched
# top's netlist. Each level runs release 1.0's stage scripts, with a spare
# stage between the power grid and placement, in folders of its own. The
# levels keep the module names trg_engine and trg_top (STAGE_DESIGN).

ENGINE_B2       := trg_engine_b2
TOP_B2          := trg_top_b2
ENGINE_B2_BUILD := $(BUILD)/$(ENGINE_B2)
TOP_B2_BUILD    := $(BUILD)/$(TOP_B2)
SPARE_SCRIPTS   := flow/spares/insert.tcl flow/spares/mix.txt

.PHONY: b2-sources final-engine-b2 abstract-engine-b2 final-top-b2 place-engine-b2 place-top-b2
.PHONY: groute-engine-b2 groute-top-b2 equiv-engine-b2 equiv-top-b2 spare-plan

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The top's design description is the ECO level's; the partition's is
# written from designs/trg_engine.json in the same way.

ENGINE_B2_DESIGN := $(ENGINE_B2_BUILD)/design.json
TOP_B2_DESIGN    := $(ECO1_DESIGN)

$(eval $(call stamp,$(ENGINE_B2_BUILD)/design.stamp,$(ECO1_BUILD)/sources.stamp designs/$(ENGINE).json scripts/eco_design.py,eco_design))

$(ENGINE_B2_DESIGN): $(ENGINE_B2_BUILD)/design.stamp $(ECO1_DESIGN)
	python3 scripts/eco_design.py designs/$(ENGINE).json $(ECO1_SRC) $@

b2-sources: $(ENGINE_B2_DESIGN) $(TOP_B2_DESIGN)

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

ENGINE_B2_ENV      := STAGE_DESIGN=$(ENGINE)
ENGINE_B2_SETTINGS := flow/$(ENGINE_B2)/settings.tcl flow/$(ENGINE)/settings.tcl flow/load.tcl $(ENGINE_SDC) \
                      flow/scan/swap.tcl flow/scan/stitch.tcl flow/$(ENGINE_B2)/spare_groups.txt $(SPARE_SCRIPTS)
ENGINE_B2_ROUTE_SETTINGS := $(ENGINE_B2_SETTINGS) flow/$(ENGINE_B2)/summary.tcl flow/$(ENGINE)/summary.tcl $(PNR_HOOKS)

$(eval $(call stage,$(ENGINE_B2),floorplan,flow/$(ENGINE)/floorplan.tcl,$(ENGINE_NET),$(ENGINE_B2_SETTINGS),,$(ENGINE_B2_ENV)))
$(eval $(call stage,$(ENGINE_B2),pdn,flow/$(ENGINE)/pdn.tcl,$(ENGINE_B2_BUILD)/floorplan.odb,$(ENGINE_B2_SETTINGS),,$(ENGINE_B2_ENV)))
$(eval $(call stage,$(ENGINE_B2),spares,flow/spares/insert.tcl,$(ENGINE_B2_BUILD)/pdn.odb,$(ENGINE_B2_SETTINGS),$(ENGINE_B2_BUILD)/spares.odb $(ENGINE_B2_BUILD)/spares.txt,$(ENGINE_B2_ENV)))
$(eval $(call stage,$(ENGINE_B2),place,flow/$(ENGINE)/place.tcl,$(ENGINE_B2_BUILD)/spares.odb,$(ENGINE_B2_SETTINGS),$(ENGINE_B2_BUILD)/place.odb $(ENGINE_B2_BUILD)/place.def $(ENGINE_B2_BUILD)/place.v $(ENGINE_B2_BUILD)/scan_chains.txt,$(ENGINE_B2_ENV)))
$(eval $(call stage,$(ENGINE_B2),cts,flow/$(ENGINE)/cts.tcl,$(ENGINE_B2_BUILD)/place.odb,$(ENGINE_B2_ROUTE_SETTINGS),,$(ENGINE_B2_ENV)))
$(eval $(call stage,$(ENGINE_B2),groute,flow/$(ENGINE)/groute.tcl,$(ENGINE_B2_BUILD)/cts.odb,$(ENGINE_B2_ROUTE_SETTINGS),,$(ENGINE_B2_ENV)))
$(eval $(call stage,$(ENGINE_B2),route,flow/$(ENGINE)/route.tcl,$(ENGINE_B2_BUILD)/groute.odb,$(ENGINE_B2_ROUTE_SETTINGS),,$(ENGINE_B2_ENV)))

ENGINE_B2_FINAL := $(ENGINE_B2_BUILD)/final.odb
ENGINE_B2_FINAL_OUTPUTS := $(ENGINE_B2_FINAL) $(ENGINE_B2_BUILD)/final.def $(ENGINE_B2_BUILD)/final.v \
	$(foreach corner,ss tt ff,$(ENGINE_B2_BUILD)/final_$(corner).spef) $(ENGINE_B2_BUILD)/final.router.gds
ENGINE_B2_GDS   := $(ENGINE_B2_BUILD)/final.gds

$(eval $(call stage,$(ENGINE_B2),final,flow/$(ENGINE)/final.tcl,$(ENGINE_B2_BUILD)/route.odb,$(ENGINE_B2_ROUTE_SETTINGS),$(ENGINE_B2_FINAL_OUTPUTS),$(ENGINE_B2_ENV)))

$(ENGINE_B2_GDS): $(ENGINE_B2_BUILD)/final.router.gds flow/$(ENGINE)/pin_shapes.py
	@echo "[$(ENGINE_B2)] pin shapes"
	@klayout -b -r flow/$(ENGINE)/pin_shapes.py -rd input=$< -rd output=$@ > $(ENGINE_B2_BUILD)/pin_shapes.log 2>&1 \
		|| { cat $(ENGINE_B2_BUILD)/pin_shapes.log; rm -f $@; exit 1; }

place-engine-b2: $(ENGINE_B2_BUILD)/place.odb
groute-engine-b2: $(ENGINE_B2_BUILD)/groute.odb
final-engine-b2: $(ENGINE_B2_FINAL) $(ENGINE_B2_GDS)

# Views for the top, one session for each corner, from the constraints
# without driving cells, as for release 1.0. The stages run as the module
# trg_engine, whose name the views carry.
ENGINE_B2_ABSTRACT_SDC := $(ENGINE_B2_BUILD)/abstract.sdc

$(ENGINE_B2_ABSTRACT_SDC): $(ENGINE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(eval $(call stage,$(ENGINE_B2),abstract,flow/$(ENGINE)/abstract_lef.tcl,$(ENGINE_B2_FINAL),flow/load.tcl $(ENGINE_B2_ABSTRACT_SDC),$(ENGINE_B2_BUILD)/abstract.lef,LEVEL=$(ENGINE) STAGE_SDC=$(ENGINE_B2_ABSTRACT_SDC)))
$(foreach corner,ss tt ff,$(eval $(call stage,$(ENGINE_B2),abstract_$(corner),flow/$(ENGINE)/abstract_lib.tcl,$(ENGINE_B2_FINAL),flow/load.tcl $(ENGINE_B2_ABSTRACT_SDC) $(ENGINE_B2_BUILD)/final_$(corner).spef,$(ENGINE_B2_BUILD)/abstract_$(corner).lib,LEVEL=$(ENGINE) STAGE_SDC=$(ENGINE_B2_ABSTRACT_SDC) STAGE_SPEF=$(ENGINE_B2_BUILD)/final_$(corner).spef CORNERS=$(corner))))

ENGINE_B2_VIEW_LEF    := $(ENGINE_B2_BUILD)/abstract.lef
ENGINE_B2_VIEW_LIB_ss := $(ENGINE_B2_BUILD)/abstract_ss.lib
ENGINE_B2_VIEW_LIB_tt := $(ENGINE_B2_BUILD)/abstract_tt.lib
ENGINE_B2_VIEW_LIB_ff := $(ENGINE_B2_BUILD)/abstract_ff.lib
ENGINE_B2_VIEW_LIBS   := $(ENGINE_B2_VIEW_LIB_ss) $(ENGINE_B2_VIEW_LIB_tt) $(ENGINE_B2_VIEW_LIB_ff)
ENGINE_B2_BUDGET_LIB  := $(ENGINE_B2_BUILD)/budget_ss.lib

$(ENGINE_B2_BUDGET_LIB): scripts/budget_view.py $(ENGINE_B2_VIEW_LIB_ss) $(ENGINE_SDC) $(TOP_SDC)
	python3 $< $(ENGINE_B2_VIEW_LIB_ss) $(ENGINE_SDC) $(TOP_SDC) $@ --skip 'scan_.*' test_mode

abstract-engine-b2: $(ENGINE_B2_VIEW_LEF) $(ENGINE_B2_VIEW_LIBS) $(ENGINE_B2_BUDGET_LIB)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP_B2_NET      := $(ECO1_NET)
TOP_B2_VIEWS    := $(SRAM_LIB) $(SRAM_LEF) $(ENGINE_B2_VIEW_LEF) $(ENGINE_B2_VIEW_LIBS) $(ENGINE_B2_BUDGET_LIB)
TOP_B2_SETTINGS := flow/$(TOP_B2)/settings.tcl flow/$(TOP)/settings.tcl flow/load.tcl $(TOP_SDC) $(TOP_B2_VIEWS) \
                   flow/scan/swap.tcl flow/scan/stitch.tcl flow/$(TOP_B2)/spare_groups.txt $(SPARE_SCRIPTS)
TOP_B2_ENV      := STAGE_DESIGN=$(TOP) \
                   STAGE_LEFS="$(SRAM_LEF) $(ENGINE_B2_VIEW_LEF)" \
                   STAGE_LIBS_ss="$(SRAM_LIB) $(ENGINE_B2_BUDGET_LIB)" \
                   STAGE_LIBS_tt="$(SRAM_LIB) $(ENGINE_B2_VIEW_LIB_tt)" \
                   STAGE_LIBS_ff="$(SRAM_LIB) $(ENGINE_B2_VIEW_LIB_ff)"
TOP_B2_ROUTE_SETTINGS := $(TOP_B2_SETTINGS) flow/$(TOP_B2)/clocks.tcl flow/$(TOP)/clocks.tcl $(TOP_PNR_HOOKS)

$(eval $(call stage,$(TOP_B2),floorplan,flow/$(TOP)/floorplan.tcl,$(TOP_B2_NET),$(TOP_B2_SETTINGS) flow/$(TOP_B2)/pins.tcl flow/$(TOP)/pins.tcl,,$(TOP_B2_ENV)))
$(eval $(call stage,$(TOP_B2),pdn,flow/$(TOP)/pdn.tcl,$(TOP_B2_BUILD)/floorplan.odb,$(TOP_B2_SETTINGS),,$(TOP_B2_ENV)))
$(eval $(call stage,$(TOP_B2),spares,flow/spares/insert.tcl,$(TOP_B2_BUILD)/pdn.odb,$(TOP_B2_SETTINGS),$(TOP_B2_BUILD)/spares.odb $(TOP_B2_BUILD)/spares.txt,$(TOP_B2_ENV)))
$(eval $(call stage,$(TOP_B2),place,flow/$(TOP)/place.tcl,$(TOP_B2_BUILD)/spares.odb,$(TOP_B2_SETTINGS),$(TOP_B2_BUILD)/place.odb $(TOP_B2_BUILD)/place.def $(TOP_B2_BUILD)/place.v $(TOP_B2_BUILD)/scan_chains.txt,$(TOP_B2_ENV)))
$(eval $(call stage,$(TOP_B2),cts,flow/$(TOP)/cts.tcl,$(TOP_B2_BUILD)/place.odb,$(TOP_B2_ROUTE_SETTINGS),,$(TOP_B2_ENV)))
$(eval $(call stage,$(TOP_B2),groute,flow/$(TOP)/groute.tcl,$(TOP_B2_BUILD)/cts.odb,$(TOP_B2_ROUTE_SETTINGS),,$(TOP_B2_ENV)))
$(eval $(call stage,$(TOP_B2),route,flow/$(TOP)/route.tcl,$(TOP_B2_BUILD)/groute.odb,$(TOP_B2_ROUTE_SETTINGS),,$(TOP_B2_ENV)))
$(eval $(call stage,$(TOP_B2),eco,flow/$(TOP)/eco.tcl,$(TOP_B2_BUILD)/route.odb,$(TOP_B2_ROUTE_SETTINGS),,$(TOP_B2_ENV) CORNERS="ss tt ff" ECO_SPEF_PREFIX=$(TOP_B2_BUILD)/route))

TOP_B2_FINAL         := $(TOP_B2_BUILD)/final.odb
TOP_B2_FINAL_OUTPUTS := $(TOP_B2_FINAL) $(TOP_B2_BUILD)/final.def $(TOP_B2_BUILD)/final.v \
                        $(foreach corner,ss tt ff,$(TOP_B2_BUILD)/final_$(corner).spef) $(TOP_B2_BUILD)/final.router.gds
TOP_B2_GDS           := $(TOP_B2_BUILD)/final.gds
TOP_B2_GDS_CELLS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                        $(SRAM_KIT)/gds/$(SRAM).gds $(ENGINE_B2_GDS)

$(eval $(call stage,$(TOP_B2),final,flow/$(TOP)/finish.tcl,$(TOP_B2_BUILD)/eco.odb,$(TOP_B2_ROUTE_SETTINGS) $(TOP_B2_GDS_CELLS),$(TOP_B2_FINAL_OUTPUTS),$(TOP_B2_ENV) TOP_GDS_CELLS="$(TOP_B2_GDS_CELLS)"))

$(TOP_B2_GDS): $(TOP_B2_BUILD)/final.router.gds flow/$(ENGINE)/pin_shapes.py
	@echo "[$(TOP_B2)] pin shapes"
	@klayout -b -r flow/$(ENGINE)/pin_shapes.py -rd input=$< -rd output=$@ > $(TOP_B2_BUILD)/pin_shapes.log 2>&1 \
		|| { cat $(TOP_B2_BUILD)/pin_shapes.log; rm -f $@; exit 1; }

place-top-b2: $(TOP_B2_BUILD)/place.odb
groute-top-b2: $(TOP_B2_BUILD)/groute.odb
final-top-b2: $(TOP_B2_FINAL) $(TOP_B2_GDS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Each routed netlist against its RTL in function mode. The spares drive
# nothing, so they take no part in the function.

equiv-engine-b2: $(ENGINE_B2_FINAL)
	$(call run_equivalence,$(ENGINE),$(ENGINE_RTL),$(ENGINE_B2_BUILD)/final.v,$(ENGINE_BUILD)/synth/stages,$(KIT_LIB_ss),,$(ENGINE_B2_BUILD)/equiv,clk,scan_en=0 test_mode=0,scan_out)

equiv-top-b2: private RTL_INCLUDE := $(ECO1_SRC)/rtl
equiv-top-b2: $(TOP_B2_FINAL) $(ECO1_NET) $(SRAM_LIB)
	$(call run_equivalence,$(TOP),$(ECO1_RTL),$(TOP_B2_BUILD)/final.v,$(ECO1_BUILD)/synth/stages,$(KIT_LIB_ss) $(realpath $(SRAM_LIB)),trg_engine,$(TOP_B2_BUILD)/equiv,clk axi_clk,scan_en=0 test_mode=0,scan_out)

# ----------------------------------------------------------------------------
# Plan of the spare groups
# ----------------------------------------------------------------------------
# Writes the committed plans flow/LEVEL/spare_groups.txt from the routed
# release 1.0 layouts of this build. Not part of the flow: the layouts read
# the committed plans.

SPARE_PLAN = python3 scripts/spare_plan.py --lef $(KIT_CELL_LEF)

spare-plan: $(ENGINE_BUILD)/final.def $(TOP_BUILD)/final.def $(ENGINE_VIEW_LEF) $(SRAM_LEF)
	$(SPARE_PLAN) --level $(ENGINE_B2) --def $(ENGINE_BUILD)/final.def --output flow/$(ENGINE_B2)/spare_groups.txt
	$(SPARE_PLAN) --level $(TOP_B2) --def $(TOP_BUILD)/final.def --lef $(SRAM_LEF) --lef $(ENGINE_VIEW_LEF) \
		--regfile u_regs. --regfile-radius 100 --output flow/$(TOP_B2)/spare_groups.txt
