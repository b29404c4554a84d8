# ============================================================================
# eco1_checks.mk: own checks and figures of the ECO 1 top
# ============================================================================

# The ECO top is judged with the release 1.0 scripts in make calls of its
# own. Those calls set the checks' own variables (CHECKS_*, FLAT_*, POWER_*)
# and never TOP_BUILD, so no 1.0 stage is rebuilt into the ECO folder.
#
# ECO1_LAYOUT and ECO1_EQUIV name the targets that build and prove the ECO
# layout. Empty, they take build/trg_top_eco1/ as it stands.

ECO1_LAYOUT      ?= final-eco1
ECO1_EQUIV       ?= equiv-eco1

ECO1_NETLIST     := $(ECO1_BUILD)/final.v
ECO1_DEF         := $(ECO1_BUILD)/final.def
ECO1_CHAINS      := $(ECO1_BUILD)/scan_chains.txt
ECO1_CHECKS      := $(BUILD)/checks_eco1
ECO1_SIGNOFF     := $(SIGNOFF_OUT)/$(ECO1)

# STATUS[8 + n] holds the triggered flag of engine n, which its trigger
# output reaches within the cycle.
ECO1_FLAGS       := u_regs.triggered
ECO1_FLAG_BITS   := 0 1 2 3
ECO1_NEW_SINKS   := $(foreach bit,$(ECO1_FLAG_BITS),$(ECO1_FLAGS)[$(bit)])
ECO1_STATUS_BITS := u_engine0:u_regs.response_data[8] u_engine1:u_regs.response_data[9] \
                    u_engine2:u_regs.response_data[10] u_engine3:u_regs.response_data[11]

.PHONY: check-floorplan-eco1 check-scan-eco1 scan-shift-eco1 xcheck-eco1 flat-timing-eco1
.PHONY: idle-power-eco1 power-sources-eco1 ir-positions-eco1 ir-sum ir-sum-eco1
.PHONY: figures-eco1 own-checks-eco1 eco1-checks-faults ir-sum-faults

# ----------------------------------------------------------------------------
# Floorplan and scan chains
# ----------------------------------------------------------------------------
# The floorplan is read from the filled DEF. Each chain must be the one that
# the ECO stage reports, and may differ from its release 1.0 length by one
# flop at most.

check-floorplan-eco1: $(ECO1_DEF) $(ENGINE_PLACE)
	$(call FLOORPLAN_TOP,$(ECO1_DEF))

check-scan-eco1: $(ECO1_NETLIST) $(ECO1_CHAINS) $(CHECKS_FINAL_ENGINE) $(TOP_BUILD)/scan_chains.txt
	$(call SCAN_TOP,$(ECO1_NETLIST)) --report $(ECO1_CHAINS) --reference $(TOP_BUILD)/scan_chains.txt --max-change 1

# ----------------------------------------------------------------------------
# Scan shift and reset X check
# ----------------------------------------------------------------------------
# The shift runs the 1.0 target on the ECO netlist and chain report, with
# the routed 1.0 partition. The reset check runs the patched bench on the
# patched RTL and on the ECO netlist, register reads included. A watcher
# bound into the bench must also find the triggered flags known from the end
# of the rst_n minimum length on.

ECO1_XCHECK_BENCH := $(ECO1_SRC)/tb/xcheck_tb.sv
ECO1_XCHECK_RTL    = -I $(ECO1_SRC)/rtl $(ECO1_RTL) $(ECO1_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp.v $(ECO1_SRC)/$(CHECKS_SRAM)
ECO1_XCHECK_GATES  = -I $(ECO1_SRC)/rtl $(CHECKS_CELLS) $(CHECKS_ENGINE_NETLIST) $(ECO1_NETLIST) $(ECO1_SRC)/$(CHECKS_SRAM)

# $(call expect_line,LOG,TEXT) fails unless the log holds the line
expect_line = grep -F '$(2)' $(1) || { echo "$(1): no line '$(2)'"; exit 1; }

scan-shift-eco1: $(ECO1_NETLIST) $(ECO1_CHAINS) $(CHECKS_FINAL_ENGINE) $(CHECKS_FINAL_TOP)
	@$(MAKE) --no-print-directory scan-shift-top CHECKS_BUILD=$(ECO1_CHECKS) $(CHECKS_KEEP) \
		CHECKS_TOP_NETLIST=$(ECO1_NETLIST) CHECKS_TOP_CHAINS=$(ECO1_CHAINS)

xcheck-eco1: $(ECO1_DESIGN) $(ECO1_NETLIST) $(CHECKS_FINAL_ENGINE)
	@mkdir -p $(ECO1_CHECKS)
	python3 scripts/flag_watch.py $(ECO1_FLAGS) $(words $(ECO1_FLAG_BITS)) $(ECO1_CHECKS)/flags_rtl.sv
	@$(call run_simulation,xcheck_tb,$(ECO1_XCHECK_RTL) $(ECO1_XCHECK_BENCH) $(ECO1_CHECKS)/flags_rtl.sv,,$(ECO1_CHECKS)/xcheck_top_rtl.log,xcheck: PASS)
	@$(call expect_line,$(ECO1_CHECKS)/xcheck_top_rtl.log,flags: PASS)
	@rm -f $(ECO1_CHECKS)/flags_netlist.sv; status=0; \
	python3 scripts/flag_watch.py $(ECO1_FLAGS) $(words $(ECO1_FLAG_BITS)) $(ECO1_CHECKS)/flags_netlist.sv \
		--netlist $(ECO1_NETLIST) || status=1; \
	watch=$$(ls $(ECO1_CHECKS)/flags_netlist.sv 2> /dev/null); \
	( $(call run_simulation,xcheck_tb,$(ECO1_XCHECK_GATES) $(ECO1_XCHECK_BENCH) $$watch,$(SIM_NETLIST),$(ECO1_CHECKS)/xcheck_top_netlist.log,xcheck: PASS) ) \
		|| status=1; \
	if [ -n "$$watch" ]; then ( $(call expect_line,$(ECO1_CHECKS)/xcheck_top_netlist.log,flags: PASS) ) || status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both levels flat, with the ECO top in place of the 1.0 top. The four
# triggered flags must be clock sinks of clk, and the trigger group of
# each engine must reach its STATUS bit. FLAT_PARASITICS=signoff reads the
# sign-off command's extraction of the ECO top.

ECO1_FLAT := FLAT_NAME=flat_eco1 FLAT_TOP_DIR=$(ECO1_BUILD) FLAT_TOP_LEVEL=$(ECO1) \
             FLAT_PENDING_KEY=flat_timing_eco1 FLAT_NEW_SINKS='$(ECO1_NEW_SINKS)' \
             FLAT_TRIGGER_ENDPOINTS='$(ECO1_STATUS_BITS)'

flat-timing-eco1: $(ECO1_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(ECO1_BUILD)/final_$(corner).spef)
	@$(MAKE) --no-print-directory flat-timing $(ECO1_FLAT)

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------
# The power bench and its runs come from the patched tb/.

ECO1_POWER := POWER_BUILD=$(BUILD)/power_eco1 POWER_TOP_DIR=$(ECO1_BUILD) POWER_SOURCE=$(ECO1_SRC)

idle-power-eco1: $(ECO1_DESIGN) $(ECO1_NETLIST)
	@$(MAKE) --no-print-directory idle-power $(ECO1_POWER)

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------
# The ECO top is fed as the 1.0 top is, at both ends of every met5 strap at
# the die edge. Each engine position is fed where the ECO top's straps via
# down to it. The sign-off command judges each level. ir-sum adds the top's
# drop to the engine's worst position, rail by rail, against the 3% budget.

ECO1_IR_SOURCES   := $(ECO1_BUILD)/power_sources.toml
ECO1_IR_ENGINE    := $(ECO1_BUILD)/engine_power_sources.toml
ECO1_IR_POSITIONS := $(ECO1_BUILD)/engine_power_sources
IR_TOTAL_PCT      := 3.0

$(eval $(call ir_sources_top,$(ECO1_DEF),$(ECO1_IR_SOURCES)))
$(eval $(call ir_sources_engine,$(ENGINE_BUILD)/final.def,$(ECO1_DEF),$(ECO1_IR_ENGINE),$(ECO1_IR_POSITIONS)))

power-sources-eco1: $(ECO1_IR_SOURCES) $(ECO1_IR_ENGINE)

ir-positions-eco1: $(ECO1_IR_ENGINE)
	@status=0; for position in $(IR_ENGINE_POSITIONS); do \
		$(SIGNOFF) run signoff/$(ENGINE).toml --only ir -j $(THREADS) -D power_sources=$(ECO1_IR_POSITIONS)/$$position.toml \
			--out $(SIGNOFF_OUT)/engine_ir_eco1.$$position || status=1; \
	done; exit $$status

# $(call ir_sum,TOP_RUN,POSITION_RUN_PREFIX,OUTPUT)
ir_sum = python3 scripts/ir_sum.py --top $(1) \
	$(foreach position,$(IR_ENGINE_POSITIONS),--engine $(position)=$(2).$(position)) \
	--total-pct $(IR_TOTAL_PCT) | tee $(3); exit $${PIPESTATUS[0]}

ir-sum:
	@$(call ir_sum,$(SIGNOFF_OUT)/$(TOP),$(SIGNOFF_OUT)/engine_ir,$(BUILD)/ir_sum.txt)

ir-sum-eco1:
	@$(call ir_sum,$(ECO1_SIGNOFF),$(SIGNOFF_OUT)/engine_ir_eco1,$(BUILD)/ir_sum_eco1.txt)

# The sum must pass the IR runs of release R7, copied to tests/cases/ir_sum,
# and fail on a budget of 0.1% in all and on a top run without its VGND
# figure.

IR_SUM_CASE := tests/cases/ir_sum
IR_SUM_R7    = python3 scripts/ir_sum.py --top $(IR_SUM_CASE)/$(1) \
	$(foreach position,$(IR_ENGINE_POSITIONS),--engine $(position)=$(IR_SUM_CASE)/engine_ir.$(position))

ir-sum-faults:
	@mkdir -p $(BUILD)/faults
	$(call IR_SUM_R7,trg_top) --total-pct $(IR_TOTAL_PCT) > $(BUILD)/faults/ir_sum.log
	@if $(call IR_SUM_R7,trg_top) --total-pct 0.1 > $(BUILD)/faults/ir_sum_budget.log 2>&1; then \
		echo "ir_sum.py passed a sum over its budget"; exit 1; fi
	@grep -F 'FAIL  VPWR: top 0.2066%, engine 0.0029% at u_engine0, sum 0.2095%' $(BUILD)/faults/ir_sum_budget.log
	@if $(call IR_SUM_R7,trg_top_no_vgnd) --total-pct $(IR_TOTAL_PCT) > $(BUILD)/faults/ir_sum_rail.log 2>&1; then \
		echo "ir_sum.py passed a top run without VGND"; exit 1; fi
	@grep -F 'no drop on VGND' $(BUILD)/faults/ir_sum_rail.log

# ----------------------------------------------------------------------------
# Figures beside release 1.0
# ----------------------------------------------------------------------------
# One table of the figures of both tops from this build, for a run record.

figures-eco1:
	@python3 scripts/eco1_figures.py --build $(BUILD) --column "release 1.0" $(TOP) flat power ir_sum.txt \
		--column "ECO 1" $(ECO1) flat_eco1 power_eco1 ir_sum_eco1.txt | tee $(BUILD)/figures_eco1.rst; \
	exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# All own checks of the ECO top
# ----------------------------------------------------------------------------

# -k lets every check report, however many fail.
own-checks-eco1:
	@status=0; \
	$(MAKE) -k check-floorplan-eco1 check-scan-eco1 scan-shift-eco1 xcheck-eco1 || status=1; \
	$(MAKE) flat-timing-eco1 || status=1; \
	$(MAKE) idle-power-eco1 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------
# The chain comparison must fail on a report whose chain 6 holds two flops
# more. The flag watcher must fail on the patched RTL without the flags'
# reset, where the register reads must find STATUS[11:8] unknown, and on the
# 1.0 netlist, which has no flags. The register reads must also fail on the
# patched RTL without the reset of one LOW register of a range recognizer,
# which the output check alone passes.

ECO1_FAULTS := $(ECO1_CHECKS)/faults
ECO1_FAULT_RANGE_RTL = -I $(ECO1_SRC)/rtl $(filter-out %/trg_range.v,$(ECO1_RTL)) $(ECO1_FAULTS)/trg_range.v \
	$(ECO1_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp.v $(ECO1_SRC)/$(CHECKS_SRAM) $(ECO1_XCHECK_BENCH)

eco1-checks-faults: $(ECO1_DESIGN) $(ECO1_NETLIST) $(ECO1_CHAINS) $(CHECKS_FINAL_ENGINE) $(CHECKS_FINAL_TOP)
	@mkdir -p $(ECO1_FAULTS)
	awk '$$1 == "6" { $$2 += 2 } 1' $(ECO1_CHAINS) > $(ECO1_FAULTS)/scan_chains.txt
	@! cmp -s $(ECO1_CHAINS) $(ECO1_FAULTS)/scan_chains.txt || { echo "no chain 6 in $(ECO1_CHAINS)"; exit 1; }
	@if $(call SCAN_TOP,$(ECO1_NETLIST)) --report $(ECO1_FAULTS)/scan_chains.txt --reference $(ECO1_FAULTS)/scan_chains.txt \
		> $(ECO1_FAULTS)/scan.log 2>&1; then echo "check_scan.py passed a report that the netlist does not match"; exit 1; fi
	@grep -F 'chain 6: own' $(ECO1_FAULTS)/scan.log
	sed '/^ *triggered *<= *4.d0;/d' $(ECO1_SRC)/rtl/trg_regs.v > $(ECO1_FAULTS)/trg_regs.v
	@! cmp -s $(ECO1_SRC)/rtl/trg_regs.v $(ECO1_FAULTS)/trg_regs.v || { echo "no reset of triggered in the patched trg_regs.v"; exit 1; }
	python3 scripts/flag_watch.py $(ECO1_FLAGS) $(words $(ECO1_FLAG_BITS)) $(ECO1_FAULTS)/flags_rtl.sv
	@( $(call run_simulation,xcheck_tb,-I $(ECO1_SRC)/rtl $(filter-out %/trg_regs.v,$(ECO1_RTL)) $(ECO1_FAULTS)/trg_regs.v \
		$(ECO1_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp.v $(ECO1_SRC)/$(CHECKS_SRAM) $(ECO1_XCHECK_BENCH) $(ECO1_FAULTS)/flags_rtl.sv,,$(ECO1_FAULTS)/xcheck_rtl.log,xcheck:) ) \
		> /dev/null || true
	@$(call expect_line,$(ECO1_FAULTS)/xcheck_rtl.log,flags: FAIL)
	@$(call expect_line,$(ECO1_FAULTS)/xcheck_rtl.log,register 0x0018 STATUS: read 00000x00)
	@if python3 scripts/flag_watch.py $(ECO1_FLAGS) $(words $(ECO1_FLAG_BITS)) $(ECO1_FAULTS)/flags_1_0.sv \
		--netlist $(TOP_BUILD)/final.v > $(ECO1_FAULTS)/flags_1_0.log 2>&1; then \
		echo "flag_watch.py found the flags in the 1.0 netlist"; exit 1; fi
	@cat $(ECO1_FAULTS)/flags_1_0.log
	@rm -f $(ECO1_FAULTS)/trg_range.v
	patch -s -r - -o - $(ECO1_SRC)/rtl/trg_range.v < tests/cases/range_low_no_reset.patch > $(ECO1_FAULTS)/trg_range.v
	@! cmp -s $(ECO1_SRC)/rtl/trg_range.v $(ECO1_FAULTS)/trg_range.v || { echo "range_low_no_reset.patch left the patched trg_range.v as it is"; exit 1; }
	@( $(call run_simulation,xcheck_tb,$(ECO1_FAULT_RANGE_RTL),-DXCHECK_OUTPUTS_ONLY,$(ECO1_FAULTS)/xcheck_range_outputs.log,xcheck: PASS) ) \
		> /dev/null || { echo "the output check alone failed on a missing LOW reset"; exit 1; }
	@if ( $(call run_simulation,xcheck_tb,$(ECO1_FAULT_RANGE_RTL),,$(ECO1_FAULTS)/xcheck_range.log,xcheck: PASS) ) > /dev/null; then \
		echo "xcheck passed a missing LOW reset"; exit 1; fi
	@grep "registers of trg_top differ from their reset values" $(ECO1_FAULTS)/xcheck_range.log
	@grep "register 0x0154 range 5 LOW: read xxxxxxxx" $(ECO1_FAULTS)/xcheck_range.log
