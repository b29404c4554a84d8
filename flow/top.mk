# ============================================================================
# top.mk: synthesis and layout of trg_top
# ============================================================================

include flow/stage.mk

TOP       := trg_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_SDC   := constraints/$(TOP).sdc
TOP_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_NET   := $(TOP_BUILD)/synth/netlist.v
TOP_PLACE := $(TOP_BUILD)/place.odb

.PHONY: sram-views synth-top floorplan-top place-top cts-top groute-top route-top eco-top final-top final-sram-nets-top picture-top sram-nets-top early-top equiv-top

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------
# The flow reads copies of the kit's views: the Liberty without the 0.04 ns
# pin slew limit, and the LEF with gate areas on the input pins.

SRAM      := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB  := $(TOP_BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF  := $(TOP_BUILD)/views/$(SRAM).lef

SRAM_VIEW_INPUTS := flow/$(TOP)/sram_views.tcl $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM).lef

# Every lane of CI reads these views from a make of its own, so their stamp
# is written through a file named after the writing shell. Two makes that
# hash at once then never remove or move each other's file.
$(TOP_BUILD)/views/sram_views.stamp: $(SRAM_VIEW_INPUTS) FORCE
	@mkdir -p $(@D); new=$@.$$$$; { echo tclsh; sha256sum $(SRAM_VIEW_INPUTS); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

$(SRAM_LIB) $(SRAM_LEF) &: $(TOP_BUILD)/views/sram_views.stamp
	tclsh $(SRAM_VIEW_INPUTS) $(SRAM_LIB) $(SRAM_LEF)

sram-views: $(SRAM_LIB) $(SRAM_LEF)

# ----------------------------------------------------------------------------
# Engine views
# ----------------------------------------------------------------------------

ENGINE_VIEW_LEF    := $(BUILD)/trg_engine/abstract.lef
ENGINE_VIEW_LIB_ss := $(BUILD)/trg_engine/abstract_ss.lib
ENGINE_VIEW_LIB_tt := $(BUILD)/trg_engine/abstract_tt.lib
ENGINE_VIEW_LIB_ff := $(BUILD)/trg_engine/abstract_ff.lib
ENGINE_VIEW_LIBS   := $(ENGINE_VIEW_LIB_ss) $(ENGINE_VIEW_LIB_tt) $(ENGINE_VIEW_LIB_ff)
ENGINE_LAYOUT_LIB  := $(BUILD)/trg_engine/budget_ss.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The engine is a black box here, and the SRAMs are macros of their Liberty.

$(eval $(call stamp,$(TOP_BUILD)/synth.stamp,$(TOP_RTL) $(wildcard $(RTL_INCLUDE)/*.vh) $(TOP_SDC) $(SRAM_LIB) tools/synth.tcl,$(SYNTH_CMD) $(KIT_LIB_ss)))

$(TOP_NET): $(TOP_BUILD)/synth.stamp
	@echo "[$(TOP)] synthesis"
	@$(call run_synthesis,$(TOP),$(TOP_RTL),$(TOP_SDC),$(KIT_LIB_ss) $(SRAM_LIB),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF),trg_engine,$(TOP_BUILD)/synth)

synth-top: $(TOP_NET)

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

TOP_VIEWS    := $(SRAM_LIB) $(SRAM_LEF) $(ENGINE_VIEW_LEF) $(ENGINE_VIEW_LIBS) $(ENGINE_LAYOUT_LIB)
TOP_SETTINGS := flow/$(TOP)/settings.tcl flow/load.tcl $(TOP_SDC) $(TOP_VIEWS) flow/scan/swap.tcl flow/scan/stitch.tcl
TOP_ENV      := STAGE_LEFS="$(SRAM_LEF) $(ENGINE_VIEW_LEF)" \
                STAGE_LIBS_ss="$(SRAM_LIB) $(ENGINE_LAYOUT_LIB)" \
                STAGE_LIBS_tt="$(SRAM_LIB) $(ENGINE_VIEW_LIB_tt)" \
                STAGE_LIBS_ff="$(SRAM_LIB) $(ENGINE_VIEW_LIB_ff)"

$(eval $(call stage,$(TOP),floorplan,flow/$(TOP)/floorplan.tcl,$(TOP_NET),$(TOP_SETTINGS) flow/$(TOP)/pins.tcl,,$(TOP_ENV)))
$(eval $(call stage,$(TOP),pdn,flow/$(TOP)/pdn.tcl,$(TOP_BUILD)/floorplan.odb,$(TOP_SETTINGS),,$(TOP_ENV)))
$(eval $(call stage,$(TOP),place,flow/$(TOP)/place.tcl,$(TOP_BUILD)/pdn.odb,$(TOP_SETTINGS),$(TOP_PLACE) $(TOP_BUILD)/place.def $(TOP_BUILD)/place.v $(TOP_BUILD)/scan_chains.txt,$(TOP_ENV)))

floorplan-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_PLACE)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

$(eval $(call stage,$(TOP),sram_nets,flow/$(TOP)/report_sram_nets.tcl,$(TOP_PLACE),$(TOP_SETTINGS),$(TOP_BUILD)/sram_nets.txt,$(TOP_ENV) CORNERS=ss))

sram-nets-top: $(TOP_BUILD)/sram_nets.txt
	@cat $<

picture-top: $(TOP_BUILD)/final.def
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF) $(ENGINE_VIEW_LEF)" \
	PICTURE_DEF=$< PICTURE_PNG=$(TOP_BUILD)/final.png PICTURE_RESOLUTION=2 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/$(TOP)/picture.tcl \
		> $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early-top: $(TOP_BUILD)/place.def
	signoff run signoff/$(TOP).toml $(IR_NO_LAYOUT) --early $< --out $(BUILD)/signoff/$(TOP).early

# The checker runs in its own folder and refuses paths through the build
# link, so the SRAM view is named by its real path.
equiv-top: $(TOP_BUILD)/final.odb $(SRAM_LIB)
	$(call run_equivalence,$(TOP),$(TOP_RTL),$(TOP_BUILD)/final.v,$(TOP_BUILD)/synth/stages,$(KIT_LIB_ss) $(realpath $(SRAM_LIB)),trg_engine,$(TOP_BUILD)/equiv,clk axi_clk,scan_en=0 test_mode=0,scan_out)

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------
# The stages after placement need the routed engine's views, whose Liberty
# states the insertion delay of the engine's own tree. The top's tree drives
# each engine clock pin early by that delay.
#
# The router writes the layout with the cells, the SRAMs and the engine,
# whose pins already stand on the drawing layers. It streams the top's own
# pin shapes on datatype 16 alone, so KLayout copies them afterwards.

TOP_ROUTE_SETTINGS := $(TOP_SETTINGS) flow/$(TOP)/clocks.tcl $(TOP_PNR_HOOKS)
TOP_FINAL          := $(TOP_BUILD)/final.odb
TOP_FINAL_OUTPUTS  := $(TOP_FINAL) $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v \
                      $(foreach corner,ss tt ff,$(TOP_BUILD)/final_$(corner).spef) $(TOP_BUILD)/final.router.gds
TOP_GDS            := $(TOP_BUILD)/final.gds
TOP_GDS_CELLS      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                      $(SRAM_KIT)/gds/$(SRAM).gds $(BUILD)/trg_engine/final.gds

$(eval $(call stage,$(TOP),cts,flow/$(TOP)/cts.tcl,$(TOP_PLACE),$(TOP_ROUTE_SETTINGS),,$(TOP_ENV)))
$(eval $(call stage,$(TOP),groute,flow/$(TOP)/groute.tcl,$(TOP_BUILD)/cts.odb,$(TOP_ROUTE_SETTINGS),,$(TOP_ENV)))
$(eval $(call stage,$(TOP),route,flow/$(TOP)/route.tcl,$(TOP_BUILD)/groute.odb,$(TOP_ROUTE_SETTINGS),,$(TOP_ENV)))
$(eval $(call stage,$(TOP),eco,flow/$(TOP)/eco.tcl,$(TOP_BUILD)/route.odb,$(TOP_ROUTE_SETTINGS),,$(TOP_ENV) CORNERS="ss tt ff" ECO_SPEF_PREFIX=$(TOP_BUILD)/route))
$(eval $(call stage,$(TOP),final,flow/$(TOP)/finish.tcl,$(TOP_BUILD)/eco.odb,$(TOP_ROUTE_SETTINGS) $(TOP_GDS_CELLS),$(TOP_FINAL_OUTPUTS),$(TOP_ENV) TOP_GDS_CELLS="$(TOP_GDS_CELLS)"))

$(eval $(call stamp,$(TOP_BUILD)/pin_shapes.stamp,$(TOP_BUILD)/final.router.gds flow/trg_engine/pin_shapes.py,klayout -b -r))

$(TOP_GDS): $(TOP_BUILD)/pin_shapes.stamp
	@echo "[$(TOP)] pin shapes"
	@klayout -b -r flow/trg_engine/pin_shapes.py -rd input=$(TOP_BUILD)/final.router.gds -rd output=$@ > $(TOP_BUILD)/pin_shapes.log 2>&1 \
		|| { cat $(TOP_BUILD)/pin_shapes.log; rm -f $@; exit 1; }

# SRAM read-data nets on the routed design, with their wires and extracted
# capacitance
$(eval $(call stage,$(TOP),final_sram_nets,flow/$(TOP)/report_sram_nets.tcl,$(TOP_FINAL),$(TOP_SETTINGS) $(TOP_BUILD)/final_ss.spef,$(TOP_BUILD)/final_sram_nets.txt,$(TOP_ENV) CORNERS=ss STAGE_SPEF=$(TOP_BUILD)/final_ss.spef))

cts-top: $(TOP_BUILD)/cts.odb
groute-top: $(TOP_BUILD)/groute.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/eco.odb
final-top: $(TOP_FINAL) $(TOP_GDS)

final-sram-nets-top: $(TOP_BUILD)/final_sram_nets.txt
	@tail -7 $<
