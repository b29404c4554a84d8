# ============================================================================
# ir.mk: IR-drop feed points and IR-only sign-off runs
# ============================================================================

IR_SOURCES_TOP       := $(TOP_BUILD)/power_sources.toml
IR_SOURCES_ENGINE    := $(ENGINE_BUILD)/power_sources.toml
IR_POSITIONS         := $(ENGINE_BUILD)/power_sources
IR_ENGINE_POSITIONS  := u_engine0 u_engine1 u_engine2 u_engine3
IR_EDGE_UM           := 10.0
IR_NO_LAYOUT         := -D power_sources=signoff/power_sources.none.toml

.PHONY: power-sources ir-top ir-engine ir-positions power-sources-faults

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The top is fed at both ends of every met5 strap at the die edge. The
# partition is fed where the top's met5 straps via down to its met4 straps,
# one file for each placed position.

# $(call ir_sources_top,DEF,OUTPUT)
define ir_sources_top
$(call stamp,$(2).stamp,$(1) scripts/power_sources.py,top --layer met5 --edge-um $(IR_EDGE_UM))

$(2): $(2).stamp
	python3 scripts/power_sources.py top $(1) --layer met5 --edge-um $(IR_EDGE_UM) --output $$@
endef

# $(call ir_sources_engine,ENGINE_DEF,TOP_DEF,OUTPUT,POSITIONS)
define ir_sources_engine
$(call stamp,$(3).stamp,$(1) $(2) scripts/power_sources.py,partition --master $(ENGINE) --layer met4 --top-layer met5 $(4))

$(3): $(3).stamp
	@rm -rf $(4)
	python3 scripts/power_sources.py partition $(1) --top-def $(2) --master $(ENGINE) \
		--layer met4 --top-layer met5 --output $$@ --positions $(4)
endef

$(eval $(call ir_sources_top,$(TOP_BUILD)/final.def,$(IR_SOURCES_TOP)))
$(eval $(call ir_sources_engine,$(ENGINE_BUILD)/final.def,$(TOP_BUILD)/final.def,$(IR_SOURCES_ENGINE),$(IR_POSITIONS)))

power-sources: $(IR_SOURCES_TOP) $(IR_SOURCES_ENGINE)

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------
# The sign-off command's IR check alone, which runs the power check it needs.
# ir-positions runs the partition at each of its four positions.

ir-top: $(IR_SOURCES_TOP)
	$(SIGNOFF) run signoff/$(TOP).toml --only ir -j $(THREADS) --out $(SIGNOFF_OUT)/top_ir

ir-engine: $(IR_SOURCES_ENGINE)
	$(SIGNOFF) run signoff/$(ENGINE).toml --only ir -j $(THREADS) --out $(SIGNOFF_OUT)/engine_ir

ir-positions: $(IR_SOURCES_ENGINE)
	@status=0; for position in $(IR_ENGINE_POSITIONS); do \
		$(SIGNOFF) run signoff/$(ENGINE).toml --only ir -j $(THREADS) -D power_sources=$(IR_POSITIONS)/$$position.toml \
			--out $(SIGNOFF_OUT)/engine_ir.$$position || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------
# The script must pass the cut-down layouts in tests/cases/power_sources and
# fail on each damaged copy: an unreadable strap, straps that stop short of
# the die edge, a VPWR strap over a VGND strap, and a partition strap moved
# off the top's vias.

IR_CASES  := tests/cases/power_sources
IR_FAULTS := $(BUILD)/ir_faults
IR_TOP    = python3 scripts/power_sources.py top $(IR_CASES)/$(1).def --output $(IR_FAULTS)/$(1).toml
IR_ENGINE = python3 scripts/power_sources.py partition $(IR_CASES)/$(1).def --top-def $(IR_CASES)/trg_top.def \
	--master $(ENGINE) --output $(IR_FAULTS)/$(1).toml --positions $(IR_FAULTS)/$(1)

power-sources-faults:
	@rm -rf $(IR_FAULTS) && mkdir -p $(IR_FAULTS)
	$(call IR_TOP,trg_top) > $(IR_FAULTS)/trg_top.log
	$(call IR_ENGINE,trg_engine) > $(IR_FAULTS)/trg_engine.log
	@for case in trg_top_unreadable:"unreadable point" trg_top_short_straps:"no feed point on" \
			trg_top_shorted:"is on a met5 wire of VGND too"; do \
		name=$${case%%:*}; message=$${case#*:}; \
		if $(call IR_TOP,$$name) > $(IR_FAULTS)/$$name.log 2>&1; then \
			echo "power_sources.py passed $$name.def"; exit 1; fi; \
		grep -F "$$message" $(IR_FAULTS)/$$name.log || { cat $(IR_FAULTS)/$$name.log; exit 1; }; \
	done
	@if $(call IR_ENGINE,trg_engine_moved_strap) > $(IR_FAULTS)/trg_engine_moved_strap.log 2>&1; then \
		echo "power_sources.py passed trg_engine_moved_strap.def"; exit 1; fi
	@grep -F "lands on no met4 strap" $(IR_FAULTS)/trg_engine_moved_strap.log \
		|| { cat $(IR_FAULTS)/trg_engine_moved_strap.log; exit 1; }
