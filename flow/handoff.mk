# ============================================================================
# handoff.mk: views of both levels for chip integration
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_STAMPS  := $(BUILD)/handoff_stamps
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func scan

.PHONY: handoff handoff-faults budgets abstract-top pg-netlist mode-sdc pin-order

# ----------------------------------------------------------------------------
# Top abstract
# ----------------------------------------------------------------------------
# Written as the engine's are: one session for each corner, with that
# corner's routed parasitics, from the constraints without their driving
# cells.

TOP_ABSTRACT_SDC    := $(TOP_BUILD)/abstract.sdc
TOP_ABSTRACT_INPUTS := flow/load.tcl $(TOP_ABSTRACT_SDC) $(TOP_VIEWS)

$(eval $(call stamp,$(TOP_BUILD)/abstract_sdc.stamp,$(TOP_SDC),grep -v set_driving_cell))

$(TOP_ABSTRACT_SDC): $(TOP_BUILD)/abstract_sdc.stamp
	grep -v '^set_driving_cell' $(TOP_SDC) > $@

$(eval $(call stage,$(TOP),abstract,flow/$(TOP)/abstract_lef.tcl,$(TOP_FINAL),$(TOP_ABSTRACT_INPUTS),$(TOP_BUILD)/abstract.lef,$(TOP_ENV) CORNERS=ss STAGE_SDC=$(TOP_ABSTRACT_SDC)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stage,$(TOP),abstract_$(corner),flow/$(TOP)/abstract_lib.tcl,$(TOP_FINAL),$(TOP_ABSTRACT_INPUTS) $(TOP_BUILD)/final_$(corner).spef,$(TOP_BUILD)/abstract_$(corner).lib,$(TOP_ENV) CORNERS=$(corner) STAGE_SDC=$(TOP_ABSTRACT_SDC) STAGE_SPEF=$(TOP_BUILD)/final_$(corner).spef)))

abstract-top: $(TOP_BUILD)/abstract.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/abstract_$(corner).lib)

# ----------------------------------------------------------------------------
# Netlists with supply pins
# ----------------------------------------------------------------------------

$(foreach level,$(ENGINE) $(TOP),$(eval $(call stage,$(level),final_pg,flow/handoff/pg_netlist.tcl,$(BUILD)/$(level)/final.odb,flow/$(level)/settings.tcl,$(BUILD)/$(level)/final_pg.v)))

pg-netlist: $(ENGINE_BUILD)/final_pg.v $(TOP_BUILD)/final_pg.v

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# Each level's constraints are read in one sign-off mode on the routed
# design, with the parasitics of every corner, and written out resolved:
# the mode's values alone, and port delays that name the register their
# clock counts from.

ENGINE_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(ENGINE_BUILD)/final_$(corner).spef)
TOP_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/final_$(corner).spef)

$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage,$(ENGINE),sdc_$(mode),flow/handoff/mode_sdc.tcl,$(ENGINE_FINAL),flow/load.tcl $(ENGINE_SDC) $(ENGINE_SPEFS),$(ENGINE_BUILD)/sdc_$(mode).sdc,SIGNOFF_MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" STAGE_SPEFS="$(ENGINE_SPEFS)")))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage,$(TOP),sdc_$(mode),flow/handoff/mode_sdc.tcl,$(TOP_FINAL),flow/load.tcl $(TOP_SDC) $(TOP_VIEWS) $(TOP_SPEFS),$(TOP_BUILD)/sdc_$(mode).sdc,$(TOP_ENV) SIGNOFF_MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" STAGE_SPEFS="$(TOP_SPEFS)")))

mode-sdc: $(foreach level,$(ENGINE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(level)/sdc_$(mode).sdc))

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

define pin_order
$(call stamp,$(BUILD)/$(1)/pin_order.stamp,$(BUILD)/$(1)/final.def scripts/pin_order.py scripts/defread.py,pin_order)

$(BUILD)/$(1)/pin_order.txt: $(BUILD)/$(1)/pin_order.stamp
	python3 scripts/pin_order.py $(BUILD)/$(1)/final.def > $$@.new && mv $$@.new $$@
endef

$(foreach level,$(ENGINE) $(TOP),$(eval $(call pin_order,$(level))))

pin-order: $(ENGINE_BUILD)/pin_order.txt $(TOP_BUILD)/pin_order.txt

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# The table is committed. The hand-off writes it again from the constraints
# and stops when the committed copy is out of date.

BUDGETS     := constraints/partition_budgets.txt
BUDGETS_CMD := python3 scripts/budgets.py --engine $(ENGINE_SDC) --name $(notdir $(BUDGETS))

budgets:
	$(BUDGETS_CMD) > $(BUDGETS).new && mv $(BUDGETS).new $(BUDGETS)

$(eval $(call stamp,$(HANDOFF_STAMPS)/partition_budgets.txt.stamp,scripts/budgets.py $(ENGINE_SDC) $(BUDGETS),$(BUDGETS_CMD)))

$(HANDOFF)/partition_budgets.txt: $(HANDOFF_STAMPS)/partition_budgets.txt.stamp
	@mkdir -p $(@D)
	$(BUDGETS_CMD) > $@.new
	@cmp -s $@.new $(BUDGETS) || { diff $(BUDGETS) $@.new; rm -f $@.new; \
		echo "$(BUDGETS) is out of date: run make budgets"; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# $(call handoff_view,SOURCE,NAME) copies a view to build/handoff/NAME.
# The stamps stand outside the folder, which holds the views alone.

HANDOFF_VIEWS := partition_budgets.txt

define handoff_view
$(call stamp,$(HANDOFF_STAMPS)/$(2).stamp,$(1),cp)

$(HANDOFF)/$(2): $(HANDOFF_STAMPS)/$(2).stamp
	@mkdir -p $$(@D)
	cp $(1) $$@

HANDOFF_VIEWS += $(2)
endef

# trg_top
$(eval $(call handoff_view,$(TOP_GDS),$(TOP)/$(TOP).gds))
$(eval $(call handoff_view,$(TOP_BUILD)/final.v,$(TOP)/$(TOP).v))
$(eval $(call handoff_view,$(TOP_BUILD)/final_pg.v,$(TOP)/$(TOP).pg.v))
$(eval $(call handoff_view,$(TOP_BUILD)/final.def,$(TOP)/$(TOP).def))
$(eval $(call handoff_view,$(TOP_BUILD)/abstract.lef,$(TOP)/$(TOP).lef))
$(eval $(call handoff_view,$(TOP_BUILD)/pin_order.txt,$(TOP)/$(TOP)_pins.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(TOP_BUILD)/final_$(corner).spef,$(TOP)/$(TOP)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(TOP_BUILD)/abstract_$(corner).lib,$(TOP)/$(TOP)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(TOP_BUILD)/sdc_$(mode).sdc,$(TOP)/$(TOP)_$(mode).sdc)))

# trg_engine
$(eval $(call handoff_view,$(ENGINE_GDS),$(ENGINE)/$(ENGINE).gds))
$(eval $(call handoff_view,$(ENGINE_BUILD)/final.v,$(ENGINE)/$(ENGINE).v))
$(eval $(call handoff_view,$(ENGINE_BUILD)/final_pg.v,$(ENGINE)/$(ENGINE).pg.v))
$(eval $(call handoff_view,$(ENGINE_BUILD)/abstract.lef,$(ENGINE)/$(ENGINE).lef))
$(eval $(call handoff_view,$(ENGINE_BUILD)/pin_order.txt,$(ENGINE)/$(ENGINE)_pins.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(ENGINE_BUILD)/final_$(corner).spef,$(ENGINE)/$(ENGINE)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(ENGINE_BUILD)/abstract_$(corner).lib,$(ENGINE)/$(ENGINE)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(ENGINE_BUILD)/sdc_$(mode).sdc,$(ENGINE)/$(ENGINE)_$(mode).sdc)))
$(eval $(call handoff_view,$(ENGINE_BUDGET_LIB),$(ENGINE)/$(ENGINE)_ss_budget.lib))

# ----------------------------------------------------------------------------
# ECO 1 top
# ----------------------------------------------------------------------------
# The ECO top's views come from its routed database through the top's own
# scripts. LEVEL is set to trg_top, the name of the design, so that the
# views name the cell as the GDS and the netlists do.

ECO1_ENV   := $(TOP_ENV) LEVEL=$(TOP)
ECO1_FINAL := $(ECO1_BUILD)/final.odb
ECO1_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_BUILD)/final_$(corner).spef)

$(eval $(call stage,$(ECO1),abstract,flow/$(TOP)/abstract_lef.tcl,$(ECO1_FINAL),$(TOP_ABSTRACT_INPUTS),$(ECO1_BUILD)/abstract.lef,$(ECO1_ENV) CORNERS=ss STAGE_SDC=$(TOP_ABSTRACT_SDC)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stage,$(ECO1),abstract_$(corner),flow/$(TOP)/abstract_lib.tcl,$(ECO1_FINAL),$(TOP_ABSTRACT_INPUTS) $(ECO1_BUILD)/final_$(corner).spef,$(ECO1_BUILD)/abstract_$(corner).lib,$(ECO1_ENV) CORNERS=$(corner) STAGE_SDC=$(TOP_ABSTRACT_SDC) STAGE_SPEF=$(ECO1_BUILD)/final_$(corner).spef)))
$(eval $(call stage,$(ECO1),final_pg,flow/handoff/pg_netlist.tcl,$(ECO1_FINAL),flow/$(TOP)/settings.tcl,$(ECO1_BUILD)/final_pg.v,LEVEL=$(TOP)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage,$(ECO1),sdc_$(mode),flow/handoff/mode_sdc.tcl,$(ECO1_FINAL),flow/load.tcl $(TOP_SDC) $(TOP_VIEWS) $(ECO1_SPEFS),$(ECO1_BUILD)/sdc_$(mode).sdc,$(ECO1_ENV) SIGNOFF_MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" STAGE_SPEFS="$(ECO1_SPEFS)")))
$(eval $(call pin_order,$(ECO1)))

$(eval $(call handoff_view,$(ECO1_BUILD)/final.gds,$(ECO1)/$(ECO1).gds))
$(eval $(call handoff_view,$(ECO1_BUILD)/final.v,$(ECO1)/$(ECO1).v))
$(eval $(call handoff_view,$(ECO1_BUILD)/final_pg.v,$(ECO1)/$(ECO1).pg.v))
$(eval $(call handoff_view,$(ECO1_BUILD)/final.def,$(ECO1)/$(ECO1).def))
$(eval $(call handoff_view,$(ECO1_BUILD)/abstract.lef,$(ECO1)/$(ECO1).lef))
$(eval $(call handoff_view,$(ECO1_BUILD)/pin_order.txt,$(ECO1)/$(ECO1)_pins.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(ECO1_BUILD)/final_$(corner).spef,$(ECO1)/$(ECO1)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(ECO1_BUILD)/abstract_$(corner).lib,$(ECO1)/$(ECO1)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(ECO1_BUILD)/sdc_$(mode).sdc,$(ECO1)/$(ECO1)_$(mode).sdc)))

# ----------------------------------------------------------------------------
# Second base
# ----------------------------------------------------------------------------
# Written as the 1.0 views are, from each level's routed database, with LEVEL
# set to the module's name so that the views name the cell as the GDS and
# the netlists do. Each level also hands off its spare-cell map.

B2_ENGINE_ENV := LEVEL=$(ENGINE)
B2_TOP_ENV    := $(TOP_B2_ENV) LEVEL=$(TOP)
ENGINE_B2_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(ENGINE_B2_BUILD)/final_$(corner).spef)
TOP_B2_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_B2_BUILD)/final_$(corner).spef)
TOP_B2_ABSTRACT_INPUTS := flow/load.tcl $(TOP_ABSTRACT_SDC) $(TOP_B2_VIEWS)

$(eval $(call stage,$(TOP_B2),abstract,flow/$(TOP)/abstract_lef.tcl,$(TOP_B2_FINAL),$(TOP_B2_ABSTRACT_INPUTS),$(TOP_B2_BUILD)/abstract.lef,$(B2_TOP_ENV) CORNERS=ss STAGE_SDC=$(TOP_ABSTRACT_SDC)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stage,$(TOP_B2),abstract_$(corner),flow/$(TOP)/abstract_lib.tcl,$(TOP_B2_FINAL),$(TOP_B2_ABSTRACT_INPUTS) $(TOP_B2_BUILD)/final_$(corner).spef,$(TOP_B2_BUILD)/abstract_$(corner).lib,$(B2_TOP_ENV) CORNERS=$(corner) STAGE_SDC=$(TOP_ABSTRACT_SDC) STAGE_SPEF=$(TOP_B2_BUILD)/final_$(corner).spef)))
$(eval $(call stage,$(ENGINE_B2),final_pg,flow/handoff/pg_netlist.tcl,$(ENGINE_B2_FINAL),flow/$(ENGINE)/settings.tcl,$(ENGINE_B2_BUILD)/final_pg.v,$(B2_ENGINE_ENV)))
$(eval $(call stage,$(TOP_B2),final_pg,flow/handoff/pg_netlist.tcl,$(TOP_B2_FINAL),flow/$(TOP)/settings.tcl,$(TOP_B2_BUILD)/final_pg.v,LEVEL=$(TOP)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage,$(ENGINE_B2),sdc_$(mode),flow/handoff/mode_sdc.tcl,$(ENGINE_B2_FINAL),flow/load.tcl $(ENGINE_SDC) $(ENGINE_B2_SPEFS),$(ENGINE_B2_BUILD)/sdc_$(mode).sdc,$(B2_ENGINE_ENV) SIGNOFF_MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" STAGE_SPEFS="$(ENGINE_B2_SPEFS)")))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage,$(TOP_B2),sdc_$(mode),flow/handoff/mode_sdc.tcl,$(TOP_B2_FINAL),flow/load.tcl $(TOP_SDC) $(TOP_B2_VIEWS) $(TOP_B2_SPEFS),$(TOP_B2_BUILD)/sdc_$(mode).sdc,$(B2_TOP_ENV) SIGNOFF_MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" STAGE_SPEFS="$(TOP_B2_SPEFS)")))
$(eval $(call pin_order,$(ENGINE_B2)))
$(eval $(call pin_order,$(TOP_B2)))

# trg_engine_b2
$(eval $(call handoff_view,$(ENGINE_B2_GDS),$(ENGINE_B2)/$(ENGINE_B2).gds))
$(eval $(call handoff_view,$(ENGINE_B2_BUILD)/final.v,$(ENGINE_B2)/$(ENGINE_B2).v))
$(eval $(call handoff_view,$(ENGINE_B2_BUILD)/final_pg.v,$(ENGINE_B2)/$(ENGINE_B2).pg.v))
$(eval $(call handoff_view,$(ENGINE_B2_VIEW_LEF),$(ENGINE_B2)/$(ENGINE_B2).lef))
$(eval $(call handoff_view,$(ENGINE_B2_BUILD)/pin_order.txt,$(ENGINE_B2)/$(ENGINE_B2)_pins.txt))
$(eval $(call handoff_view,$(ENGINE_B2_BUILD)/spares.txt,$(ENGINE_B2)/$(ENGINE_B2)_spares.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(ENGINE_B2_BUILD)/final_$(corner).spef,$(ENGINE_B2)/$(ENGINE_B2)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(ENGINE_B2_BUILD)/abstract_$(corner).lib,$(ENGINE_B2)/$(ENGINE_B2)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(ENGINE_B2_BUILD)/sdc_$(mode).sdc,$(ENGINE_B2)/$(ENGINE_B2)_$(mode).sdc)))
$(eval $(call handoff_view,$(ENGINE_B2_BUDGET_LIB),$(ENGINE_B2)/$(ENGINE_B2)_ss_budget.lib))

# trg_top_b2
$(eval $(call handoff_view,$(TOP_B2_GDS),$(TOP_B2)/$(TOP_B2).gds))
$(eval $(call handoff_view,$(TOP_B2_BUILD)/final.v,$(TOP_B2)/$(TOP_B2).v))
$(eval $(call handoff_view,$(TOP_B2_BUILD)/final_pg.v,$(TOP_B2)/$(TOP_B2).pg.v))
$(eval $(call handoff_view,$(TOP_B2_BUILD)/final.def,$(TOP_B2)/$(TOP_B2).def))
$(eval $(call handoff_view,$(TOP_B2_BUILD)/abstract.lef,$(TOP_B2)/$(TOP_B2).lef))
$(eval $(call handoff_view,$(TOP_B2_BUILD)/pin_order.txt,$(TOP_B2)/$(TOP_B2)_pins.txt))
$(eval $(call handoff_view,$(TOP_B2_BUILD)/spares.txt,$(TOP_B2)/$(TOP_B2)_spares.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(TOP_B2_BUILD)/final_$(corner).spef,$(TOP_B2)/$(TOP_B2)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(TOP_B2_BUILD)/abstract_$(corner).lib,$(TOP_B2)/$(TOP_B2)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(TOP_B2_BUILD)/sdc_$(mode).sdc,$(TOP_B2)/$(TOP_B2)_$(mode).sdc)))

# ----------------------------------------------------------------------------
# ECO 2 top
# ----------------------------------------------------------------------------
# Written as the second base's top views are. The spare-cell map marks each
# used spare with its function, and the change list and mask list give the
# metal-only revision against the second base.

ECO2_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_BUILD)/final_$(corner).spef)
ECO2_ABSTRACT_INPUTS := flow/load.tcl $(TOP_ABSTRACT_SDC) $(TOP_B2_VIEWS)

$(eval $(call stage,$(ECO2),abstract,flow/$(TOP)/abstract_lef.tcl,$(ECO2_FINAL),$(ECO2_ABSTRACT_INPUTS),$(ECO2_BUILD)/abstract.lef,$(B2_TOP_ENV) CORNERS=ss STAGE_SDC=$(TOP_ABSTRACT_SDC)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stage,$(ECO2),abstract_$(corner),flow/$(TOP)/abstract_lib.tcl,$(ECO2_FINAL),$(ECO2_ABSTRACT_INPUTS) $(ECO2_BUILD)/final_$(corner).spef,$(ECO2_BUILD)/abstract_$(corner).lib,$(B2_TOP_ENV) CORNERS=$(corner) STAGE_SDC=$(TOP_ABSTRACT_SDC) STAGE_SPEF=$(ECO2_BUILD)/final_$(corner).spef)))
$(eval $(call stage,$(ECO2),final_pg,flow/handoff/pg_netlist.tcl,$(ECO2_FINAL),flow/$(TOP)/settings.tcl,$(ECO2_BUILD)/final_pg.v,LEVEL=$(TOP)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage,$(ECO2),sdc_$(mode),flow/handoff/mode_sdc.tcl,$(ECO2_FINAL),flow/load.tcl $(TOP_SDC) $(TOP_B2_VIEWS) $(ECO2_SPEFS),$(ECO2_BUILD)/sdc_$(mode).sdc,$(B2_TOP_ENV) SIGNOFF_MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" STAGE_SPEFS="$(ECO2_SPEFS)")))
$(eval $(call pin_order,$(ECO2)))

$(eval $(call stamp,$(ECO2_BUILD)/spare_map.stamp,$(TOP_B2_BUILD)/spares.txt flow/$(ECO2)/spares_used.txt scripts/spare_map.py,spare_map))

$(ECO2_BUILD)/spare_map.txt: $(ECO2_BUILD)/spare_map.stamp
	python3 scripts/spare_map.py $(TOP_B2_BUILD)/spares.txt flow/$(ECO2)/spares_used.txt $@

$(eval $(call handoff_view,$(ECO2_GDS),$(ECO2)/$(ECO2).gds))
$(eval $(call handoff_view,$(ECO2_BUILD)/final.v,$(ECO2)/$(ECO2).v))
$(eval $(call handoff_view,$(ECO2_BUILD)/final_pg.v,$(ECO2)/$(ECO2).pg.v))
$(eval $(call handoff_view,$(ECO2_BUILD)/final.def,$(ECO2)/$(ECO2).def))
$(eval $(call handoff_view,$(ECO2_BUILD)/abstract.lef,$(ECO2)/$(ECO2).lef))
$(eval $(call handoff_view,$(ECO2_BUILD)/pin_order.txt,$(ECO2)/$(ECO2)_pins.txt))
$(eval $(call handoff_view,$(ECO2_BUILD)/spare_map.txt,$(ECO2)/$(ECO2)_spares.txt))
$(eval $(call handoff_view,$(ECO2_BUILD)/eco.changes.txt,$(ECO2)/$(ECO2)_changes.txt))
$(eval $(call handoff_view,$(ECO2_BUILD)/masks.txt,$(ECO2)/$(ECO2)_masks.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(ECO2_BUILD)/final_$(corner).spef,$(ECO2)/$(ECO2)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(ECO2_BUILD)/abstract_$(corner).lib,$(ECO2)/$(ECO2)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(ECO2_BUILD)/sdc_$(mode).sdc,$(ECO2)/$(ECO2)_$(mode).sdc)))

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# Written as the second base's views are, from the grade's routed databases
# and its constraints at 8.000 ns, with the grade's own budget table.

G125_BUDGETS     := constraints/partition_budgets_g125.txt
G125_BUDGETS_CMD := python3 scripts/budgets.py --engine $(G125_ENGINE_SDC) --name $(notdir $(G125_BUDGETS))

.PHONY: budgets-g125
budgets-g125:
	$(G125_BUDGETS_CMD) > $(G125_BUDGETS).new && mv $(G125_BUDGETS).new $(G125_BUDGETS)

$(eval $(call stamp,$(HANDOFF_STAMPS)/partition_budgets_g125.txt.stamp,scripts/budgets.py $(G125_ENGINE_SDC) $(G125_BUDGETS),$(G125_BUDGETS_CMD)))

$(HANDOFF)/partition_budgets_g125.txt: $(HANDOFF_STAMPS)/partition_budgets_g125.txt.stamp
	@mkdir -p $(@D)
	$(G125_BUDGETS_CMD) > $@.new
	@cmp -s $@.new $(G125_BUDGETS) || { diff $(G125_BUDGETS) $@.new; rm -f $@.new; \
		echo "$(G125_BUDGETS) is out of date: run make budgets-g125"; exit 1; }
	mv $@.new $@

HANDOFF_VIEWS += partition_budgets_g125.txt

G125_ENGINE_HANDOFF_ENV := LEVEL=$(ENGINE) STAGE_SDC=$(G125_ENGINE_SDC)
G125_TOP_HANDOFF_ENV    := $(G125_TOP_ENV) LEVEL=$(TOP)
G125_ENGINE_SPEFS       := $(foreach corner,$(HANDOFF_CORNERS),$(G125_ENGINE_BUILD)/final_$(corner).spef)
G125_TOP_SPEFS          := $(foreach corner,$(HANDOFF_CORNERS),$(G125_TOP_BUILD)/final_$(corner).spef)
G125_TOP_ABSTRACT_SDC   := $(G125_TOP_BUILD)/abstract.sdc
G125_TOP_ABSTRACT_INPUTS := flow/load.tcl $(G125_TOP_ABSTRACT_SDC) $(G125_TOP_VIEWS)

$(eval $(call stamp,$(G125_TOP_BUILD)/abstract_sdc.stamp,$(G125_TOP_SDC),grep -v set_driving_cell))

$(G125_TOP_ABSTRACT_SDC): $(G125_TOP_BUILD)/abstract_sdc.stamp
	grep -v '^set_driving_cell' $(G125_TOP_SDC) > $@

$(eval $(call stage,$(G125_TOP),abstract,flow/$(TOP)/abstract_lef.tcl,$(G125_TOP_FINAL),$(G125_TOP_ABSTRACT_INPUTS),$(G125_TOP_BUILD)/abstract.lef,$(G125_TOP_HANDOFF_ENV) CORNERS=ss STAGE_SDC=$(G125_TOP_ABSTRACT_SDC)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stage,$(G125_TOP),abstract_$(corner),flow/$(TOP)/abstract_lib.tcl,$(G125_TOP_FINAL),$(G125_TOP_ABSTRACT_INPUTS) $(G125_TOP_BUILD)/final_$(corner).spef,$(G125_TOP_BUILD)/abstract_$(corner).lib,$(G125_TOP_HANDOFF_ENV) CORNERS=$(corner) STAGE_SDC=$(G125_TOP_ABSTRACT_SDC) STAGE_SPEF=$(G125_TOP_BUILD)/final_$(corner).spef)))
$(eval $(call stage,$(G125_ENGINE),final_pg,flow/handoff/pg_netlist.tcl,$(G125_ENGINE_FINAL),flow/$(ENGINE)/settings.tcl,$(G125_ENGINE_BUILD)/final_pg.v,LEVEL=$(ENGINE)))
$(eval $(call stage,$(G125_TOP),final_pg,flow/handoff/pg_netlist.tcl,$(G125_TOP_FINAL),flow/$(TOP)/settings.tcl,$(G125_TOP_BUILD)/final_pg.v,LEVEL=$(TOP)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage,$(G125_ENGINE),sdc_$(mode),flow/handoff/mode_sdc.tcl,$(G125_ENGINE_FINAL),flow/load.tcl $(G125_ENGINE_SDC) $(G125_ENGINE_SPEFS),$(G125_ENGINE_BUILD)/sdc_$(mode).sdc,$(G125_ENGINE_HANDOFF_ENV) SIGNOFF_MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" STAGE_SPEFS="$(G125_ENGINE_SPEFS)")))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage,$(G125_TOP),sdc_$(mode),flow/handoff/mode_sdc.tcl,$(G125_TOP_FINAL),flow/load.tcl $(G125_TOP_SDC) $(G125_TOP_VIEWS) $(G125_TOP_SPEFS),$(G125_TOP_BUILD)/sdc_$(mode).sdc,$(G125_TOP_HANDOFF_ENV) SIGNOFF_MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" STAGE_SPEFS="$(G125_TOP_SPEFS)")))
$(eval $(call pin_order,$(G125_ENGINE)))
$(eval $(call pin_order,$(G125_TOP)))

# trg_engine_g125
$(eval $(call handoff_view,$(G125_ENGINE_GDS),$(G125_ENGINE)/$(G125_ENGINE).gds))
$(eval $(call handoff_view,$(G125_ENGINE_BUILD)/final.v,$(G125_ENGINE)/$(G125_ENGINE).v))
$(eval $(call handoff_view,$(G125_ENGINE_BUILD)/final_pg.v,$(G125_ENGINE)/$(G125_ENGINE).pg.v))
$(eval $(call handoff_view,$(G125_ENGINE_VIEW_LEF),$(G125_ENGINE)/$(G125_ENGINE).lef))
$(eval $(call handoff_view,$(G125_ENGINE_BUILD)/pin_order.txt,$(G125_ENGINE)/$(G125_ENGINE)_pins.txt))
$(eval $(call handoff_view,$(G125_ENGINE_BUILD)/spares.txt,$(G125_ENGINE)/$(G125_ENGINE)_spares.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(G125_ENGINE_BUILD)/final_$(corner).spef,$(G125_ENGINE)/$(G125_ENGINE)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(G125_ENGINE_BUILD)/abstract_$(corner).lib,$(G125_ENGINE)/$(G125_ENGINE)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(G125_ENGINE_BUILD)/sdc_$(mode).sdc,$(G125_ENGINE)/$(G125_ENGINE)_$(mode).sdc)))
$(eval $(call handoff_view,$(G125_ENGINE_BUDGET_LIB),$(G125_ENGINE)/$(G125_ENGINE)_ss_budget.lib))

# trg_top_g125
$(eval $(call handoff_view,$(G125_TOP_GDS),$(G125_TOP)/$(G125_TOP).gds))
$(eval $(call handoff_view,$(G125_TOP_BUILD)/final.v,$(G125_TOP)/$(G125_TOP).v))
$(eval $(call handoff_view,$(G125_TOP_BUILD)/final_pg.v,$(G125_TOP)/$(G125_TOP).pg.v))
$(eval $(call handoff_view,$(G125_TOP_BUILD)/final.def,$(G125_TOP)/$(G125_TOP).def))
$(eval $(call handoff_view,$(G125_TOP_BUILD)/abstract.lef,$(G125_TOP)/$(G125_TOP).lef))
$(eval $(call handoff_view,$(G125_TOP_BUILD)/pin_order.txt,$(G125_TOP)/$(G125_TOP)_pins.txt))
$(eval $(call handoff_view,$(G125_TOP_BUILD)/spares.txt,$(G125_TOP)/$(G125_TOP)_spares.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(G125_TOP_BUILD)/final_$(corner).spef,$(G125_TOP)/$(G125_TOP)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(G125_TOP_BUILD)/abstract_$(corner).lib,$(G125_TOP)/$(G125_TOP)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(G125_TOP_BUILD)/sdc_$(mode).sdc,$(G125_TOP)/$(G125_TOP)_$(mode).sdc)))

# ----------------------------------------------------------------------------
# Third base
# ----------------------------------------------------------------------------
# Written as the second base's views are, from the third base's routed
# databases and the released constraints, whose budget table
# (partition_budgets.txt) it shares.

B3_ENGINE_HANDOFF_ENV := LEVEL=$(ENGINE)
B3_TOP_HANDOFF_ENV    := $(B3_TOP_ENV) LEVEL=$(TOP)
B3_ENGINE_SPEFS       := $(foreach corner,$(HANDOFF_CORNERS),$(B3_ENGINE_BUILD)/final_$(corner).spef)
B3_TOP_SPEFS          := $(foreach corner,$(HANDOFF_CORNERS),$(B3_TOP_BUILD)/final_$(corner).spef)
B3_TOP_ABSTRACT_INPUTS := flow/load.tcl $(TOP_ABSTRACT_SDC) $(B3_TOP_VIEWS)

$(eval $(call stage,$(B3_TOP),abstract,flow/$(TOP)/abstract_lef.tcl,$(B3_TOP_FINAL),$(B3_TOP_ABSTRACT_INPUTS),$(B3_TOP_BUILD)/abstract.lef,$(B3_TOP_HANDOFF_ENV) CORNERS=ss STAGE_SDC=$(TOP_ABSTRACT_SDC)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stage,$(B3_TOP),abstract_$(corner),flow/$(TOP)/abstract_lib.tcl,$(B3_TOP_FINAL),$(B3_TOP_ABSTRACT_INPUTS) $(B3_TOP_BUILD)/final_$(corner).spef,$(B3_TOP_BUILD)/abstract_$(corner).lib,$(B3_TOP_HANDOFF_ENV) CORNERS=$(corner) STAGE_SDC=$(TOP_ABSTRACT_SDC) STAGE_SPEF=$(B3_TOP_BUILD)/final_$(corner).spef)))
$(eval $(call stage,$(B3_ENGINE),final_pg,flow/handoff/pg_netlist.tcl,$(B3_ENGINE_FINAL),flow/$(ENGINE)/settings.tcl,$(B3_ENGINE_BUILD)/final_pg.v,LEVEL=$(ENGINE)))
$(eval $(call stage,$(B3_TOP),final_pg,flow/handoff/pg_netlist.tcl,$(B3_TOP_FINAL),flow/$(TOP)/settings.tcl,$(B3_TOP_BUILD)/final_pg.v,LEVEL=$(TOP)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage,$(B3_ENGINE),sdc_$(mode),flow/handoff/mode_sdc.tcl,$(B3_ENGINE_FINAL),flow/load.tcl $(ENGINE_SDC) $(B3_ENGINE_SPEFS),$(B3_ENGINE_BUILD)/sdc_$(mode).sdc,$(B3_ENGINE_HANDOFF_ENV) SIGNOFF_MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" STAGE_SPEFS="$(B3_ENGINE_SPEFS)")))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage,$(B3_TOP),sdc_$(mode),flow/handoff/mode_sdc.tcl,$(B3_TOP_FINAL),flow/load.tcl $(TOP_SDC) $(B3_TOP_VIEWS) $(B3_TOP_SPEFS),$(B3_TOP_BUILD)/sdc_$(mode).sdc,$(B3_TOP_HANDOFF_ENV) SIGNOFF_MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" STAGE_SPEFS="$(B3_TOP_SPEFS)")))
$(eval $(call pin_order,$(B3_ENGINE)))
$(eval $(call pin_order,$(B3_TOP)))

# trg_engine_b3
$(eval $(call handoff_view,$(B3_ENGINE_GDS),$(B3_ENGINE)/$(B3_ENGINE).gds))
$(eval $(call handoff_view,$(B3_ENGINE_BUILD)/final.v,$(B3_ENGINE)/$(B3_ENGINE).v))
$(eval $(call handoff_view,$(B3_ENGINE_BUILD)/final_pg.v,$(B3_ENGINE)/$(B3_ENGINE).pg.v))
$(eval $(call handoff_view,$(B3_ENGINE_VIEW_LEF),$(B3_ENGINE)/$(B3_ENGINE).lef))
$(eval $(call handoff_view,$(B3_ENGINE_BUILD)/pin_order.txt,$(B3_ENGINE)/$(B3_ENGINE)_pins.txt))
$(eval $(call handoff_view,$(B3_ENGINE_BUILD)/spares.txt,$(B3_ENGINE)/$(B3_ENGINE)_spares.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(B3_ENGINE_BUILD)/final_$(corner).spef,$(B3_ENGINE)/$(B3_ENGINE)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(B3_ENGINE_BUILD)/abstract_$(corner).lib,$(B3_ENGINE)/$(B3_ENGINE)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(B3_ENGINE_BUILD)/sdc_$(mode).sdc,$(B3_ENGINE)/$(B3_ENGINE)_$(mode).sdc)))
$(eval $(call handoff_view,$(B3_ENGINE_BUDGET_LIB),$(B3_ENGINE)/$(B3_ENGINE)_ss_budget.lib))

# trg_top_b3
$(eval $(call handoff_view,$(B3_TOP_GDS),$(B3_TOP)/$(B3_TOP).gds))
$(eval $(call handoff_view,$(B3_TOP_BUILD)/final.v,$(B3_TOP)/$(B3_TOP).v))
$(eval $(call handoff_view,$(B3_TOP_BUILD)/final_pg.v,$(B3_TOP)/$(B3_TOP).pg.v))
$(eval $(call handoff_view,$(B3_TOP_BUILD)/final.def,$(B3_TOP)/$(B3_TOP).def))
$(eval $(call handoff_view,$(B3_TOP_BUILD)/abstract.lef,$(B3_TOP)/$(B3_TOP).lef))
$(eval $(call handoff_view,$(B3_TOP_BUILD)/pin_order.txt,$(B3_TOP)/$(B3_TOP)_pins.txt))
$(eval $(call handoff_view,$(B3_TOP_BUILD)/spares.txt,$(B3_TOP)/$(B3_TOP)_spares.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(B3_TOP_BUILD)/final_$(corner).spef,$(B3_TOP)/$(B3_TOP)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(B3_TOP_BUILD)/abstract_$(corner).lib,$(B3_TOP)/$(B3_TOP)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(B3_TOP_BUILD)/sdc_$(mode).sdc,$(B3_TOP)/$(B3_TOP)_$(mode).sdc)))

# ----------------------------------------------------------------------------
# ECO 3 tops
# ----------------------------------------------------------------------------
# Each is written as its base's top views are, from its routed database and
# its base's constraints. The spare-cell map marks each used spare with its
# function, and the change list and mask list give the metal-only revision
# against the base.

E3B_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(E3B_BUILD)/final_$(corner).spef)

$(eval $(call stage,$(E3B),abstract,flow/$(TOP)/abstract_lef.tcl,$(E3B_FINAL),$(ECO2_ABSTRACT_INPUTS),$(E3B_BUILD)/abstract.lef,$(B2_TOP_ENV) CORNERS=ss STAGE_SDC=$(TOP_ABSTRACT_SDC)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stage,$(E3B),abstract_$(corner),flow/$(TOP)/abstract_lib.tcl,$(E3B_FINAL),$(ECO2_ABSTRACT_INPUTS) $(E3B_BUILD)/final_$(corner).spef,$(E3B_BUILD)/abstract_$(corner).lib,$(B2_TOP_ENV) CORNERS=$(corner) STAGE_SDC=$(TOP_ABSTRACT_SDC) STAGE_SPEF=$(E3B_BUILD)/final_$(corner).spef)))
$(eval $(call stage,$(E3B),final_pg,flow/handoff/pg_netlist.tcl,$(E3B_FINAL),flow/$(TOP)/settings.tcl,$(E3B_BUILD)/final_pg.v,LEVEL=$(TOP)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage,$(E3B),sdc_$(mode),flow/handoff/mode_sdc.tcl,$(E3B_FINAL),flow/load.tcl $(TOP_SDC) $(TOP_B2_VIEWS) $(E3B_SPEFS),$(E3B_BUILD)/sdc_$(mode).sdc,$(B2_TOP_ENV) SIGNOFF_MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" STAGE_SPEFS="$(E3B_SPEFS)")))
$(eval $(call pin_order,$(E3B)))

$(eval $(call stamp,$(E3B_BUILD)/spare_map.stamp,$(TOP_B2_BUILD)/spares.txt flow/$(E3B)/spares_used.txt scripts/spare_map.py,spare_map))

$(E3B_BUILD)/spare_map.txt: $(E3B_BUILD)/spare_map.stamp
	python3 scripts/spare_map.py $(TOP_B2_BUILD)/spares.txt flow/$(E3B)/spares_used.txt $@

$(eval $(call handoff_view,$(E3B_GDS),$(E3B)/$(E3B).gds))
$(eval $(call handoff_view,$(E3B_BUILD)/final.v,$(E3B)/$(E3B).v))
$(eval $(call handoff_view,$(E3B_BUILD)/final_pg.v,$(E3B)/$(E3B).pg.v))
$(eval $(call handoff_view,$(E3B_BUILD)/final.def,$(E3B)/$(E3B).def))
$(eval $(call handoff_view,$(E3B_BUILD)/abstract.lef,$(E3B)/$(E3B).lef))
$(eval $(call handoff_view,$(E3B_BUILD)/pin_order.txt,$(E3B)/$(E3B)_pins.txt))
$(eval $(call handoff_view,$(E3B_BUILD)/spare_map.txt,$(E3B)/$(E3B)_spares.txt))
$(eval $(call handoff_view,$(E3B_BUILD)/eco.changes.txt,$(E3B)/$(E3B)_changes.txt))
$(eval $(call handoff_view,$(E3B_BUILD)/masks.txt,$(E3B)/$(E3B)_masks.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(E3B_BUILD)/final_$(corner).spef,$(E3B)/$(E3B)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(E3B_BUILD)/abstract_$(corner).lib,$(E3B)/$(E3B)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(E3B_BUILD)/sdc_$(mode).sdc,$(E3B)/$(E3B)_$(mode).sdc)))

E3G_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(E3G_BUILD)/final_$(corner).spef)

$(eval $(call stage,$(E3G),abstract,flow/$(TOP)/abstract_lef.tcl,$(E3G_FINAL),$(G125_TOP_ABSTRACT_INPUTS),$(E3G_BUILD)/abstract.lef,$(G125_TOP_HANDOFF_ENV) CORNERS=ss STAGE_SDC=$(G125_TOP_ABSTRACT_SDC)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stage,$(E3G),abstract_$(corner),flow/$(TOP)/abstract_lib.tcl,$(E3G_FINAL),$(G125_TOP_ABSTRACT_INPUTS) $(E3G_BUILD)/final_$(corner).spef,$(E3G_BUILD)/abstract_$(corner).lib,$(G125_TOP_HANDOFF_ENV) CORNERS=$(corner) STAGE_SDC=$(G125_TOP_ABSTRACT_SDC) STAGE_SPEF=$(E3G_BUILD)/final_$(corner).spef)))
$(eval $(call stage,$(E3G),final_pg,flow/handoff/pg_netlist.tcl,$(E3G_FINAL),flow/$(TOP)/settings.tcl,$(E3G_BUILD)/final_pg.v,LEVEL=$(TOP)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call stage,$(E3G),sdc_$(mode),flow/handoff/mode_sdc.tcl,$(E3G_FINAL),flow/load.tcl $(G125_TOP_SDC) $(G125_TOP_VIEWS) $(E3G_SPEFS),$(E3G_BUILD)/sdc_$(mode).sdc,$(G125_TOP_HANDOFF_ENV) SIGNOFF_MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" STAGE_SPEFS="$(E3G_SPEFS)")))
$(eval $(call pin_order,$(E3G)))

$(eval $(call stamp,$(E3G_BUILD)/spare_map.stamp,$(G125_TOP_BUILD)/spares.txt flow/$(E3G)/spares_used.txt scripts/spare_map.py,spare_map))

$(E3G_BUILD)/spare_map.txt: $(E3G_BUILD)/spare_map.stamp
	python3 scripts/spare_map.py $(G125_TOP_BUILD)/spares.txt flow/$(E3G)/spares_used.txt $@

$(eval $(call handoff_view,$(E3G_GDS),$(E3G)/$(E3G).gds))
$(eval $(call handoff_view,$(E3G_BUILD)/final.v,$(E3G)/$(E3G).v))
$(eval $(call handoff_view,$(E3G_BUILD)/final_pg.v,$(E3G)/$(E3G).pg.v))
$(eval $(call handoff_view,$(E3G_BUILD)/final.def,$(E3G)/$(E3G).def))
$(eval $(call handoff_view,$(E3G_BUILD)/abstract.lef,$(E3G)/$(E3G).lef))
$(eval $(call handoff_view,$(E3G_BUILD)/pin_order.txt,$(E3G)/$(E3G)_pins.txt))
$(eval $(call handoff_view,$(E3G_BUILD)/spare_map.txt,$(E3G)/$(E3G)_spares.txt))
$(eval $(call handoff_view,$(E3G_BUILD)/eco.changes.txt,$(E3G)/$(E3G)_changes.txt))
$(eval $(call handoff_view,$(E3G_BUILD)/masks.txt,$(E3G)/$(E3G)_masks.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(E3G_BUILD)/final_$(corner).spef,$(E3G)/$(E3G)_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(E3G_BUILD)/abstract_$(corner).lib,$(E3G)/$(E3G)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_view,$(E3G_BUILD)/sdc_$(mode).sdc,$(E3G)/$(E3G)_$(mode).sdc)))

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	python3 scripts/check_handoff.py $(HANDOFF) $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS

# ----------------------------------------------------------------------------
# Damaged hand-off
# ----------------------------------------------------------------------------
# The case holds a small stand-in for every view, less the typical
# parasitics of the 1.0 top and the slow timing view of the ECO top, and
# with the engine's fast timing view and the ECO top's netlist with
# supplies empty. The check must fail on exactly those four.

HANDOFF_CASE := tests/cases/handoff_missing

handoff-faults:
	@mkdir -p $(BUILD)/faults
	@if python3 scripts/check_handoff.py $(HANDOFF_CASE) $(HANDOFF_VIEWS) > $(BUILD)/faults/handoff.log 2>&1; then \
		echo "check_handoff.py passed a damaged hand-off"; exit 1; fi
	@cat $(BUILD)/faults/handoff.log
	@grep -q "FAIL $(TOP)/$(TOP)_tt.spef: missing" $(BUILD)/faults/handoff.log
	@grep -q "FAIL $(ENGINE)/$(ENGINE)_ff.lib: empty" $(BUILD)/faults/handoff.log
	@grep -q "FAIL $(ECO1)/$(ECO1)_ss.lib: missing" $(BUILD)/faults/handoff.log
	@grep -q "FAIL $(ECO1)/$(ECO1).pg.v: empty" $(BUILD)/faults/handoff.log
	@test "$$(grep -c '^handoff: FAIL [^,]*: ' $(BUILD)/faults/handoff.log)" -eq 4 \
		|| { echo "check_handoff.py found other faults than the four in $(HANDOFF_CASE)"; exit 1; }
