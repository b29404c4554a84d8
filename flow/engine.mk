# ============================================================================
# engine.mk: synthesis, layout and views of trg_engine
# ============================================================================

include flow/stage.mk

ENGINE       := trg_engine
ENGINE_BUILD := $(BUILD)/$(ENGINE)
ENGINE_SDC   := constraints/$(ENGINE).sdc
ENGINE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(ENGINE).json"))["files"]))')
ENGINE_NET   := $(ENGINE_BUILD)/synth/netlist.v
ENGINE_PLACE := $(ENGINE_BUILD)/place.odb

.PHONY: synth-engine floorplan-engine place-engine cts-engine groute-engine route-engine final-engine abstract-engine early-engine equiv-engine

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(ENGINE_BUILD)/synth.stamp,$(ENGINE_RTL) $(wildcard $(RTL_INCLUDE)/*.vh) $(ENGINE_SDC) tools/synth.tcl,$(SYNTH_CMD) $(KIT_LIB_ss)))

$(ENGINE_NET): $(ENGINE_BUILD)/synth.stamp
	@echo "[$(ENGINE)] synthesis"
	@$(call run_synthesis,$(ENGINE),$(ENGINE_RTL),$(ENGINE_SDC),$(KIT_LIB_ss),$(KIT_TECH_LEF) $(KIT_CELL_LEF),,$(ENGINE_BUILD)/synth)

synth-engine: $(ENGINE_NET)

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

ENGINE_SETTINGS := flow/$(ENGINE)/settings.tcl flow/load.tcl $(ENGINE_SDC) flow/scan/swap.tcl flow/scan/stitch.tcl

$(eval $(call stage,$(ENGINE),floorplan,flow/$(ENGINE)/floorplan.tcl,$(ENGINE_NET),$(ENGINE_SETTINGS)))
$(eval $(call stage,$(ENGINE),pdn,flow/$(ENGINE)/pdn.tcl,$(ENGINE_BUILD)/floorplan.odb,$(ENGINE_SETTINGS)))
$(eval $(call stage,$(ENGINE),place,flow/$(ENGINE)/place.tcl,$(ENGINE_BUILD)/pdn.odb,$(ENGINE_SETTINGS),$(ENGINE_PLACE) $(ENGINE_BUILD)/place.def $(ENGINE_BUILD)/place.v $(ENGINE_BUILD)/scan_chains.txt))

floorplan-engine: $(ENGINE_BUILD)/pdn.odb
place-engine: $(ENGINE_PLACE)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

ENGINE_ROUTE_SETTINGS := $(ENGINE_SETTINGS) flow/$(ENGINE)/summary.tcl $(PNR_HOOKS)

$(eval $(call stage,$(ENGINE),cts,flow/$(ENGINE)/cts.tcl,$(ENGINE_PLACE),$(ENGINE_ROUTE_SETTINGS)))
$(eval $(call stage,$(ENGINE),groute,flow/$(ENGINE)/groute.tcl,$(ENGINE_BUILD)/cts.odb,$(ENGINE_ROUTE_SETTINGS)))
$(eval $(call stage,$(ENGINE),route,flow/$(ENGINE)/route.tcl,$(ENGINE_BUILD)/groute.odb,$(ENGINE_ROUTE_SETTINGS)))

# ----------------------------------------------------------------------------
# Final database, netlist, parasitics and layout
# ----------------------------------------------------------------------------

ENGINE_FINAL := $(ENGINE_BUILD)/final.odb
ENGINE_FINAL_OUTPUTS := $(ENGINE_FINAL) $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.v \
	$(foreach corner,ss tt ff,$(ENGINE_BUILD)/final_$(corner).spef) $(ENGINE_BUILD)/final.router.gds

$(eval $(call stage,$(ENGINE),final,flow/$(ENGINE)/final.tcl,$(ENGINE_BUILD)/route.odb,$(ENGINE_ROUTE_SETTINGS),$(ENGINE_FINAL_OUTPUTS)))

# The router streams the pin shapes on datatype 16 alone, where the top's
# wires can stop short of them. KLayout copies them to the drawing layers.
ENGINE_GDS := $(ENGINE_BUILD)/final.gds

$(eval $(call stamp,$(ENGINE_BUILD)/pin_shapes.stamp,$(ENGINE_BUILD)/final.router.gds flow/$(ENGINE)/pin_shapes.py,klayout -b -r))

$(ENGINE_GDS): $(ENGINE_BUILD)/pin_shapes.stamp
	@echo "[$(ENGINE)] pin shapes"
	@klayout -b -r flow/$(ENGINE)/pin_shapes.py -rd input=$(ENGINE_BUILD)/final.router.gds -rd output=$@ > $(ENGINE_BUILD)/pin_shapes.log 2>&1 \
		|| { cat $(ENGINE_BUILD)/pin_shapes.log; rm -f $@; exit 1; }

cts-engine: $(ENGINE_BUILD)/cts.odb
groute-engine: $(ENGINE_BUILD)/groute.odb
route-engine: $(ENGINE_BUILD)/route.odb
final-engine: $(ENGINE_FINAL) $(ENGINE_GDS)

# ----------------------------------------------------------------------------
# Abstract for the top
# ----------------------------------------------------------------------------
# The views are taken from the routed engine with its extracted parasitics,
# one session for each corner: with several corners loaded, every view would
# take the slow corner's clock-to-output. They are written from the
# constraints without their driving cells, which would else be counted into
# every arc.

ENGINE_ABSTRACT_SDC := $(ENGINE_BUILD)/abstract.sdc

$(eval $(call stamp,$(ENGINE_BUILD)/abstract_sdc.stamp,$(ENGINE_SDC),grep -v set_driving_cell))

$(ENGINE_ABSTRACT_SDC): $(ENGINE_BUILD)/abstract_sdc.stamp
	grep -v '^set_driving_cell' $(ENGINE_SDC) > $@

$(eval $(call stage,$(ENGINE),abstract,flow/$(ENGINE)/abstract_lef.tcl,$(ENGINE_FINAL),flow/load.tcl $(ENGINE_ABSTRACT_SDC),$(ENGINE_BUILD)/abstract.lef,STAGE_SDC=$(ENGINE_ABSTRACT_SDC)))
$(foreach corner,ss tt ff,$(eval $(call stage,$(ENGINE),abstract_$(corner),flow/$(ENGINE)/abstract_lib.tcl,$(ENGINE_FINAL),flow/load.tcl $(ENGINE_ABSTRACT_SDC) $(ENGINE_BUILD)/final_$(corner).spef,$(ENGINE_BUILD)/abstract_$(corner).lib,STAGE_SDC=$(ENGINE_ABSTRACT_SDC) STAGE_SPEF=$(ENGINE_BUILD)/final_$(corner).spef CORNERS=$(corner))))

ENGINE_VIEWS := $(ENGINE_BUILD)/abstract.lef $(foreach corner,ss tt ff,$(ENGINE_BUILD)/abstract_$(corner).lib)

# The top's layout reads a copy of the slow view whose arcs carry the port
# budgets, so that its setup repair holds the top's side of every port to
# the budget. Sign-off and the flat check read the plain views. The test
# ports have the shift budget, which the functional period does not bind.
ENGINE_BUDGET_LIB := $(ENGINE_BUILD)/budget_ss.lib

$(eval $(call stamp,$(ENGINE_BUILD)/budget_view.stamp,scripts/budget_view.py $(ENGINE_BUILD)/abstract_ss.lib $(ENGINE_SDC) constraints/trg_top.sdc,--skip scan_.* test_mode))

$(ENGINE_BUDGET_LIB): $(ENGINE_BUILD)/budget_view.stamp
	python3 scripts/budget_view.py $(ENGINE_BUILD)/abstract_ss.lib $(ENGINE_SDC) constraints/trg_top.sdc $@ --skip 'scan_.*' test_mode

abstract-engine: $(ENGINE_VIEWS) $(ENGINE_BUDGET_LIB)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early-engine: $(ENGINE_BUILD)/place.def
	signoff run signoff/$(ENGINE).toml $(IR_NO_LAYOUT) --early $< --out $(BUILD)/signoff/$(ENGINE).early

# The last netlist of the flow, stitched, against the RTL in function mode
equiv-engine: $(ENGINE_BUILD)/final.odb
	$(call run_equivalence,$(ENGINE),$(ENGINE_RTL),$(ENGINE_BUILD)/final.v,$(ENGINE_BUILD)/synth/stages,$(KIT_LIB_ss),,$(ENGINE_BUILD)/equiv,clk,scan_en=0 test_mode=0,scan_out)
