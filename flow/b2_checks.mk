# ============================================================================
# b2_checks.mk: own checks and figures of the second base
# ============================================================================

# The second base is judged with the release 1.0 scripts, in make calls that
# set the checks' own variables (CHECKS_*, FLAT_*, POWER_*) and never
# ENGINE_BUILD or TOP_BUILD, so that no 1.0 stage is rebuilt into a second
# base folder. Spare cells are named spare_*: the scan checks and flat
# timing leave them out by name and report their count.

B2_SPARES        := spare_*
B2_CHECKS        := $(BUILD)/checks_b2
B2_SIGNOFF_ENGINE := $(SIGNOFF_OUT)/$(ENGINE_B2)
B2_SIGNOFF_TOP   := $(SIGNOFF_OUT)/$(TOP_B2)
B2_LEFS_TOP      := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF) $(ENGINE_B2_VIEW_LEF)

# STATUS[8 + n] holds the triggered flag of engine n, synthesized here.
B2_FLAGS         := $(ECO1_FLAGS)
B2_FLAG_BITS     := $(ECO1_FLAG_BITS)

.PHONY: check-floorplan-b2 check-scan-b2 check-slack-b2 scan-shift-b2 xcheck-b2 flat-timing-b2
.PHONY: idle-power-b2 power-sources-b2 ir-positions-b2 ir-sum-b2 check-spares-b2 spares-faults-b2
.PHONY: eco1-spare-map own-checks-b2 b2-checks-faults figures-b2 picture-b2

# ----------------------------------------------------------------------------
# Floorplan, scan chains and slack
# ----------------------------------------------------------------------------
# The plan's utilization counts the spares, and is also given without them.

check-floorplan-b2: $(ENGINE_B2_BUILD)/place.def $(TOP_B2_BUILD)/place.def
	python3 scripts/check_floorplan.py --level engine --def $(ENGINE_B2_BUILD)/place.def \
		$(foreach lef,$(ENGINE_LEFS),--lef $(lef)) $(foreach file,$(wildcard flow/$(ENGINE)/*.tcl),--settings $(file))
	python3 scripts/check_floorplan.py --level top --def $(TOP_B2_BUILD)/place.def \
		$(foreach lef,$(B2_LEFS_TOP),--lef $(lef)) --engine-def $(ENGINE_B2_BUILD)/place.def \
		$(foreach file,$(wildcard flow/$(TOP)/*.tcl),--settings $(file)) --spares '$(B2_SPARES)'

B2_SCAN_TOP = python3 scripts/check_scan.py --netlist $(1) --chains 8 \
	--partition $(ENGINE_B2_BUILD)/final.v --partition-chains 2 \
	$(foreach pattern,$(SYNC_FIRST),--sync-first '$(pattern)') \
	$(foreach lef,$(KIT_CELL_LEF) $(SRAM_LEF) $(ENGINE_B2_VIEW_LEF),--lef $(lef)) --exclude '$(B2_SPARES)'

check-scan-b2: $(ENGINE_B2_BUILD)/final.v $(TOP_B2_BUILD)/final.v
	python3 scripts/check_scan.py --netlist $(ENGINE_B2_BUILD)/final.v --chains 2 --lef $(KIT_CELL_LEF) \
		--exclude '$(B2_SPARES)' --report $(ENGINE_B2_BUILD)/scan_chains.txt
	$(call B2_SCAN_TOP,$(TOP_B2_BUILD)/final.v) --report $(TOP_B2_BUILD)/scan_chains.txt

check-slack-b2: $(ENGINE_B2_FINAL) $(TOP_B2_FINAL)
	python3 scripts/check_slack.py trg_engine $(ENGINE_B2_BUILD)/final.summary.txt
	python3 scripts/check_slack.py trg_top $(TOP_B2_BUILD)/final.summary.txt

# ----------------------------------------------------------------------------
# Scan shift and reset X check
# ----------------------------------------------------------------------------
# The 1.0 targets on the second base's routed netlists. The reset check
# runs the patched bench, register reads included, on the patched RTL and on
# both netlists, with the triggered flags watched as at the ECO top.

B2_XCHECK_GATES = -I $(ECO1_SRC)/rtl $(CHECKS_CELLS) $(ENGINE_B2_BUILD)/final.v $(TOP_B2_BUILD)/final.v $(ECO1_SRC)/$(CHECKS_SRAM)

scan-shift-b2: $(ENGINE_B2_BUILD)/final.v $(TOP_B2_BUILD)/final.v
	@$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(B2_CHECKS) $(CHECKS_KEEP) \
		CHECKS_ENGINE_NETLIST=$(ENGINE_B2_BUILD)/final.v CHECKS_TOP_NETLIST=$(TOP_B2_BUILD)/final.v \
		CHECKS_ENGINE_CHAINS=$(ENGINE_B2_BUILD)/scan_chains.txt CHECKS_TOP_CHAINS=$(TOP_B2_BUILD)/scan_chains.txt

xcheck-b2: $(ECO1_DESIGN) $(ENGINE_B2_BUILD)/final.v $(TOP_B2_BUILD)/final.v
	@mkdir -p $(B2_CHECKS)
	@$(call run_simulation,xcheck_tb,$(CHECKS_CELLS) $(ENGINE_B2_BUILD)/final.v $(ECO1_XCHECK_BENCH),$(SIM_NETLIST) -DXCHECK_ENGINE,$(B2_CHECKS)/xcheck_engine_netlist.log,xcheck: PASS)
	python3 scripts/flag_watch.py $(B2_FLAGS) $(words $(B2_FLAG_BITS)) $(B2_CHECKS)/flags_rtl.sv
	@$(call run_simulation,xcheck_tb,$(ECO1_XCHECK_RTL) $(ECO1_XCHECK_BENCH) $(B2_CHECKS)/flags_rtl.sv,,$(B2_CHECKS)/xcheck_top_rtl.log,xcheck: PASS)
	@$(call expect_line,$(B2_CHECKS)/xcheck_top_rtl.log,flags: PASS)
	python3 scripts/flag_watch.py $(B2_FLAGS) $(words $(B2_FLAG_BITS)) $(B2_CHECKS)/flags_netlist.sv --netlist $(TOP_B2_BUILD)/final.v
	@$(call run_simulation,xcheck_tb,$(B2_XCHECK_GATES) $(ECO1_XCHECK_BENCH) $(B2_CHECKS)/flags_netlist.sv,$(SIM_NETLIST),$(B2_CHECKS)/xcheck_top_netlist.log,xcheck: PASS)
	@$(call expect_line,$(B2_CHECKS)/xcheck_top_netlist.log,flags: PASS)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both second-base levels flat. The triggered flags must be clk sinks and the
# trigger group of each engine must reach its STATUS bit, as at the ECO top.
# No spare clock pin may have a clock.

B2_FLAT := FLAT_NAME=flat_b2 FLAT_TOP_DIR=$(TOP_B2_BUILD) FLAT_TOP_LEVEL=$(TOP_B2) \
           FLAT_ENGINE_DIR=$(ENGINE_B2_BUILD) FLAT_ENGINE_LEVEL=$(ENGINE_B2) \
           FLAT_PENDING_KEY=flat_timing_b2 FLAT_NEW_SINKS='$(ECO1_NEW_SINKS)' \
           FLAT_TRIGGER_ENDPOINTS='$(ECO1_STATUS_BITS)' FLAT_SPARES='$(B2_SPARES)'

flat-timing-b2: $(ENGINE_B2_FINAL) $(TOP_B2_FINAL)
	@$(MAKE) --no-print-directory flat-timing $(B2_FLAT)

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

B2_POWER := POWER_BUILD=$(BUILD)/power_b2 POWER_TOP_DIR=$(TOP_B2_BUILD) \
            POWER_ENGINE_DIR=$(ENGINE_B2_BUILD) POWER_SOURCE=$(ECO1_SRC) POWER_SPARES='$(B2_SPARES)'

idle-power-b2: $(ECO1_DESIGN) $(ENGINE_B2_FINAL) $(TOP_B2_FINAL)
	@$(MAKE) --no-print-directory idle-power $(B2_POWER)

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------
# Fed as release 1.0: the top at both ends of every met5 strap at the die
# edge, the partition where the top's straps via down to it at each position.

B2_IR_SOURCES   := $(TOP_B2_BUILD)/power_sources.toml
B2_IR_ENGINE    := $(ENGINE_B2_BUILD)/power_sources.toml
B2_IR_POSITIONS := $(ENGINE_B2_BUILD)/power_sources

$(eval $(call ir_sources_top,$(TOP_B2_BUILD)/final.def,$(B2_IR_SOURCES)))
$(eval $(call ir_sources_engine,$(ENGINE_B2_BUILD)/final.def,$(TOP_B2_BUILD)/final.def,$(B2_IR_ENGINE),$(B2_IR_POSITIONS)))

power-sources-b2: $(B2_IR_SOURCES) $(B2_IR_ENGINE)

ir-positions-b2: $(B2_IR_ENGINE)
	@status=0; for position in $(IR_ENGINE_POSITIONS); do \
		$(SIGNOFF) run signoff/$(ENGINE_B2).toml --only ir -j $(THREADS) -D power_sources=$(B2_IR_POSITIONS)/$$position.toml \
			--out $(SIGNOFF_OUT)/engine_ir_b2.$$position || status=1; \
	done; exit $$status

ir-sum-b2:
	@$(call ir_sum,$(B2_SIGNOFF_TOP),$(SIGNOFF_OUT)/engine_ir_b2,$(BUILD)/ir_sum_b2.txt)

# ----------------------------------------------------------------------------
# Spare check
# ----------------------------------------------------------------------------
# Every group with its mix, ties, unloaded outputs, no spare in a chain or on
# a clock, every spare where it was inserted, and the coverage. Spares used
# by a later ECO are listed in flow/LEVEL/spares_used.txt, empty here.

CHECK_SPARES = python3 scripts/check_spares.py --mix flow/spares/mix.txt --def $(1) --spares $(2) --used $(3) \
	$(foreach lef,$(4),--lef $(lef))

check-spares-b2: $(ENGINE_B2_FINAL) $(TOP_B2_FINAL)
	$(call CHECK_SPARES,$(ENGINE_B2_BUILD)/final.def,$(ENGINE_B2_BUILD)/spares.txt,flow/$(ENGINE_B2)/spares_used.txt,$(KIT_CELL_LEF))
	$(call CHECK_SPARES,$(TOP_B2_BUILD)/final.def,$(TOP_B2_BUILD)/spares.txt,flow/$(TOP_B2)/spares_used.txt,$(KIT_CELL_LEF) $(SRAM_LEF) $(ENGINE_B2_VIEW_LEF)) \
		--regfile u_regs. --regfile-groups 4

# ----------------------------------------------------------------------------
# ECO 1 in spares alone
# ----------------------------------------------------------------------------
# A count over positions on the second base's top, not a routed change.

eco1-spare-map: $(ECO1_BUILD)/eco.changes.txt $(ECO1_BUILD)/final.def $(TOP_B2_FINAL)
	@python3 scripts/eco1_spare_map.py --changes $(ECO1_BUILD)/eco.changes.txt --eco-def $(ECO1_BUILD)/final.def \
		--def $(TOP_B2_BUILD)/final.def --spares $(TOP_B2_BUILD)/spares.txt --used flow/$(TOP_B2)/spares_used.txt \
		--mix flow/spares/mix.txt $(foreach lef,$(KIT_CELL_LEF) $(SRAM_LEF) $(ENGINE_B2_VIEW_LEF),--lef $(lef)) \
		| tee $(BUILD)/eco1_spare_map.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The routed layout of each level with its spare cells highlighted and a
# frame round each group

picture-b2: $(ENGINE_B2_BUILD)/final.def $(TOP_B2_BUILD)/final.def
	@for level in $(ENGINE_B2) $(TOP_B2); do \
		PICTURE_LEFS="$(B2_LEFS_TOP)" PICTURE_DEF=$(BUILD)/$$level/final.def PICTURE_PATTERN='$(B2_SPARES)' \
		PICTURE_PNG=$(BUILD)/$$level/spares.png PICTURE_RESOLUTION=$$([ $$level = $(TOP_B2) ] && echo 1.2 || echo 0.4) \
		QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads $(THREADS) flow/spares/picture.tcl \
			> $(BUILD)/$$level/picture.log 2>&1 || { tail -20 $(BUILD)/$$level/picture.log; exit 1; }; \
		python3 scripts/mark_groups.py $(BUILD)/$$level/spares.png $(BUILD)/$$level/spares.txt \
			$(BUILD)/$$level/final.def runs/$${level}_spares.png || exit 1; \
	done

# ----------------------------------------------------------------------------
# Figures beside release 1.1
# ----------------------------------------------------------------------------

figures-b2:
	@python3 scripts/eco1_figures.py --build $(BUILD) --column "release 1.1" $(ECO1) flat_eco1 power_eco1 ir_sum_eco1.txt \
		--column "second base" $(TOP_B2) flat_b2 power_b2 ir_sum_b2.txt | tee $(BUILD)/figures_b2.rst; \
	exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------

own-checks-b2:
	@status=0; \
	$(MAKE) -k check-floorplan-b2 check-scan-b2 check-slack-b2 check-spares-b2 scan-shift-b2 xcheck-b2 || status=1; \
	$(MAKE) flat-timing-b2 || status=1; \
	$(MAKE) idle-power-b2 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------
# The spare check must fail on copies of the routed engine with a spare
# removed, an input moved off its tie or left open, a flop's SCD on a scan
# net, an output driving logic, and a spare moved. Without their spare
# patterns, the scan check must fail on the spare flops and a flat session
# must stop at the first spare clock pin.

B2_FAULTS := $(B2_CHECKS)/faults
B2_SPARE_FAULTS := remove:'^FAIL  spare_groups: .*spare_g[0-9]*_nand21 missing from the DEF' \
	untie:'^FAIL  spare_ties: .*on spare_fault_open, not spare_g[0-9]*_lo' \
	float:'^FAIL  spare_ties: .*on no net, not spare_g[0-9]*_lo' \
	chain:'^FAIL  spare_scan: .*spare_g[0-9]*_sdfrtp0 SCD on ' \
	drive:'^FAIL  spare_outputs: .*spare_g[0-9]*_inv0 Y drives ' \
	move:'^FAIL  spare_places: .*spare_g[0-9]*_nor20 at (.*), listed at '

b2-checks-faults: $(ENGINE_B2_FINAL) $(TOP_B2_FINAL) $(ENGINE_B2_BUILD)/final.v
	@mkdir -p $(B2_FAULTS)
	@for case in $(B2_SPARE_FAULTS); do \
		kind=$${case%%:*}; pattern=$${case#*:}; \
		python3 tests/cases/spare_fault.py $$kind $(ENGINE_B2_BUILD)/final.def $(B2_FAULTS)/$$kind.def || exit 1; \
		$(call CHECK_SPARES,$(B2_FAULTS)/$$kind.def,$(ENGINE_B2_BUILD)/spares.txt,flow/$(ENGINE_B2)/spares_used.txt,$(KIT_CELL_LEF)) \
			> $(B2_FAULTS)/$$kind.log 2>&1; status=$$?; \
		[ $$status -eq 1 ] || { echo "check_spares.py gave $$status on the $$kind case"; exit 1; }; \
		grep -E "$$pattern" $(B2_FAULTS)/$$kind.log | head -1 || { echo "no failure line for the $$kind case"; exit 1; }; \
	done
	@if python3 scripts/check_scan.py --netlist $(ENGINE_B2_BUILD)/final.v --chains 2 --lef $(KIT_CELL_LEF) \
		> $(B2_FAULTS)/scan.log 2>&1; then echo "check_scan.py passed the spare flops"; exit 1; fi
	@grep -E "flops on no chain, such as spare_" $(B2_FAULTS)/scan.log
	@$(MAKE) --no-print-directory b2-flat-fault $(B2_FLAT) FLAT_SPARES=

b2-flat-fault: $(FLAT_DIR)/flat.stamp
	@if ( $(call flat_session,func,tt,$(TOP_SDC),$(B2_FAULTS)/flat/func_tt) ) > $(B2_FAULTS)/flat.log 2>&1; then \
		echo "flat timing passed the spare clock pins"; exit 1; fi
	@grep -E "no clock at .*spare_" $(B2_FAULTS)/flat/func_tt/session.log | head -1
