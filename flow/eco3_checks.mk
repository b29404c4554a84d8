# ============================================================================
# eco3_checks.mk: own checks and figures of the two ECO 3 tops
# ============================================================================

# Each ECO 3 top is judged with its base's scripts in make calls of its own,
# as ECO 2 and the grade are. The partitions are the bases' own. The macro
# reset check must fail each base's hand-off netlist on the four registers
# of the change and pass the ECO's.

ECO3_REGISTERS := u_regs.table_strobe u_regs.table_write u_regs.table_window u_arm_matrix.recognizer_enable

# $(call macro_reset_before,NETLIST,LABEL,LOG): the check must fail the base
# netlist with exactly the four registers of the change as its sources.
define macro_reset_before
@mkdir -p $(dir $(3))
@if $(call MACRO_RESET,$(1)) --label $(2) > $(3) 2>&1; then \
	echo "check_macro_reset.py passed the base netlist $(1)"; exit 1; fi
@grep -E "^FAIL  $(2): 4 sources " $(3)
@for register in $(ECO3_REGISTERS); do \
	grep -qE "^  $$register\\\$$_\S+: sky130_fd_sc_hd__s?dfrtp_[0-9] RESET_B on " $(3) \
		|| { echo "the base netlist check does not name $$register"; exit 1; }; \
done
endef

# $(call macro_reset_fault,NETLIST,WORK): a clear put back on the table
# strobe's flop must fail the check.
define macro_reset_fault
@mkdir -p $(2)
python3 tests/cases/macro_reset_fault.py $(1) $(2)/final.v
@if $(call MACRO_RESET,$(2)/final.v) > $(2)/strobe.log 2>&1; then \
	echo "check_macro_reset.py passed a table strobe with a clear"; exit 1; fi
@grep -F "u_regs.table_strobe" $(2)/strobe.log
@grep "^FAIL  macro_reset: 1 sources" $(2)/strobe.log
endef

# ============================================================================
# trg_top_b2_eco3
# ============================================================================

E3B_CHECKS   := $(BUILD)/checks_e3b
E3B_NETLIST  := $(E3B_BUILD)/final.v
E3B_DEF      := $(E3B_BUILD)/final.def
E3B_USED     := flow/$(E3B)/spares_used.txt
E3B_SIGNOFF  := $(SIGNOFF_OUT)/$(E3B)
# The chains are ECO 2's, copied: ECO 3 takes no flop.
E3B_CHAINS   := $(E3B_BUILD)/scan_chains.txt

.PHONY: check-floorplan-e3b check-scan-e3b check-slack-e3b check-spares-e3b e3b-masks scan-shift-e3b xcheck-e3b
.PHONY: check-macro-reset-e3b flat-timing-e3b idle-power-e3b ir-positions-e3b ir-sum-e3b figures-e3b
.PHONY: own-checks-e3b e3b-checks-faults

check-floorplan-e3b: $(E3B_DEF) $(ENGINE_B2_BUILD)/place.def
	python3 scripts/check_floorplan.py --level top --def $(E3B_DEF) \
		$(foreach lef,$(B2_LEFS_TOP),--lef $(lef)) --engine-def $(ENGINE_B2_BUILD)/place.def \
		$(foreach file,$(wildcard flow/$(TOP)/*.tcl),--settings $(file)) --spares '$(B2_SPARES)'

check-scan-e3b: $(E3B_NETLIST) $(ENGINE_B2_BUILD)/final.v $(E3B_CHAINS)
	$(call B2_SCAN_TOP,$(E3B_NETLIST)) --used $(E3B_USED) --report $(E3B_CHAINS)

check-slack-e3b: $(E3B_FINAL)
	python3 scripts/check_slack.py trg_top $(E3B_BUILD)/final.summary.txt

# Unused spares as at the second base; ECO 2's and ECO 3's used spares on
# the nets that the list gives, with the spares left reported
check-spares-e3b: $(E3B_USED) $(E3B_DEF) $(TOP_B2_FINAL)
	$(call CHECK_SPARES,$(E3B_DEF),$(TOP_B2_BUILD)/spares.txt,$(E3B_USED),$(ECO2_LEFS_TOP)) \
		--report-left $(E3B_BUILD)/spares_left.txt

# Every layer against ECO 2's: only the cuts and metals from mcon to met4
# may change.
e3b-masks: $(ECO2_GDS) $(E3B_GDS)
	$(ECO2_PYTHON) scripts/mask_diff.py $(ECO2_GDS) $(E3B_GDS) --threads $(THREADS) --output $(E3B_BUILD)/masks.txt

scan-shift-e3b: $(E3B_NETLIST) $(E3B_CHAINS) $(ENGINE_B2_BUILD)/final.v
	@$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(E3B_CHECKS) $(CHECKS_KEEP) \
		CHECKS_ENGINE_NETLIST=$(ENGINE_B2_BUILD)/final.v CHECKS_TOP_NETLIST=$(E3B_NETLIST) \
		CHECKS_ENGINE_CHAINS=$(ENGINE_B2_BUILD)/scan_chains.txt CHECKS_TOP_CHAINS=$(E3B_CHAINS)

# The reset check with the flags watched, on the patched RTL and on the ECO
# netlist with the partition's routed netlist
E3B_XCHECK_BENCH := $(E3B_SRC)/tb/xcheck_tb.sv
E3B_XCHECK_RTL    = -I $(E3B_SRC)/rtl $(E3B_RTL) $(E3B_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp.v $(E3B_SRC)/$(CHECKS_SRAM)
E3B_XCHECK_GATES  = -I $(E3B_SRC)/rtl $(CHECKS_CELLS) $(ENGINE_B2_BUILD)/final.v $(E3B_NETLIST) $(E3B_SRC)/$(CHECKS_SRAM)

xcheck-e3b: $(E3B_DESIGN) $(E3B_NETLIST) $(ENGINE_B2_BUILD)/final.v
	@mkdir -p $(E3B_CHECKS)
	python3 scripts/flag_watch.py $(ECO2_FLAGS) $(words $(ECO1_FLAG_BITS)) $(E3B_CHECKS)/flags_rtl.sv
	@$(call run_simulation,xcheck_tb,$(E3B_XCHECK_RTL) $(E3B_XCHECK_BENCH) $(E3B_CHECKS)/flags_rtl.sv,,$(E3B_CHECKS)/xcheck_top_rtl.log,xcheck: PASS)
	@$(call expect_line,$(E3B_CHECKS)/xcheck_top_rtl.log,flags: PASS)
	python3 scripts/flag_watch.py $(ECO2_FLAGS) $(words $(ECO1_FLAG_BITS)) $(E3B_CHECKS)/flags_netlist.sv --netlist $(E3B_NETLIST)
	@$(call run_simulation,xcheck_tb,$(E3B_XCHECK_GATES) $(E3B_XCHECK_BENCH) $(E3B_CHECKS)/flags_netlist.sv,$(SIM_NETLIST),$(E3B_CHECKS)/xcheck_top_netlist.log,xcheck: PASS)
	@$(call expect_line,$(E3B_CHECKS)/xcheck_top_netlist.log,flags: PASS)

# Release 1.3's hand-off netlist fails; the ECO's passes.
check-macro-reset-e3b: $(E3B_NETLIST) $(ECO2_FINAL) $(SRAM_LIB)
	$(call macro_reset_before,$(ECO2_BUILD)/final.v,macro_reset_b2_eco2,$(E3B_CHECKS)/macro_reset_before.log)
	$(call MACRO_RESET,$(E3B_NETLIST)) --label macro_reset_b2_eco3

E3B_FLAT := FLAT_NAME=flat_e3b FLAT_TOP_DIR=$(E3B_BUILD) FLAT_TOP_LEVEL=$(E3B) \
            FLAT_ENGINE_DIR=$(ENGINE_B2_BUILD) FLAT_ENGINE_LEVEL=$(ENGINE_B2) \
            FLAT_PENDING_KEY=flat_timing_e3b FLAT_NEW_SINKS='$(ECO2_NEW_SINKS)' \
            FLAT_TRIGGER_ENDPOINTS='$(ECO1_STATUS_BITS)' FLAT_SPARES='$(B2_SPARES)' \
            FLAT_SPARES_USED=$(E3B_USED)

flat-timing-e3b: $(E3B_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(E3B_BUILD)/final_$(corner).spef)
	@$(MAKE) --no-print-directory flat-timing $(E3B_FLAT)

idle-power-e3b: $(E3B_DESIGN) $(E3B_NETLIST)
	@$(MAKE) --no-print-directory idle-power POWER_BUILD=$(BUILD)/power_e3b POWER_TOP_DIR=$(E3B_BUILD) \
		POWER_ENGINE_DIR=$(ENGINE_B2_BUILD) POWER_SOURCE=$(E3B_SRC) POWER_SPARES='$(B2_SPARES)'

# The straps are the second base's, so its partition positions serve.
ir-positions-e3b: ir-positions-b2

ir-sum-e3b:
	@$(call ir_sum,$(E3B_SIGNOFF),$(SIGNOFF_OUT)/engine_ir_b2,$(BUILD)/ir_sum_e3b.txt)

figures-e3b:
	@python3 scripts/eco1_figures.py --build $(BUILD) \
		--column "ECO 3" $(E3B) flat_e3b power_e3b ir_sum_e3b.txt | tee $(BUILD)/figures_e3b.rst; \
	exit $${PIPESTATUS[0]}

own-checks-e3b:
	@status=0; \
	$(MAKE) -k check-floorplan-e3b check-scan-e3b check-slack-e3b check-spares-e3b e3b-masks \
		scan-shift-e3b xcheck-e3b check-macro-reset-e3b || status=1; \
	$(MAKE) flat-timing-e3b || status=1; \
	$(MAKE) idle-power-e3b || status=1; \
	exit $$status

e3b-checks-faults: $(E3B_NETLIST) $(SRAM_LIB)
	$(call macro_reset_fault,$(E3B_NETLIST),$(E3B_CHECKS)/faults)

# ============================================================================
# trg_top_g125_eco3
# ============================================================================

E3G_CHECKS   := $(BUILD)/checks_e3g
E3G_NETLIST  := $(E3G_BUILD)/final.v
E3G_DEF      := $(E3G_BUILD)/final.def
E3G_USED     := flow/$(E3G)/spares_used.txt
E3G_SIGNOFF  := $(SIGNOFF_OUT)/$(E3G)
E3G_CHAINS   := $(E3G_BUILD)/scan_chains.txt
E3G_PENDING  := tb/pending

.PHONY: check-floorplan-e3g check-scan-e3g check-slack-e3g check-spares-e3g e3g-masks scan-shift-e3g xcheck-e3g
.PHONY: check-macro-reset-e3g flat-timing-e3g idle-power-e3g ir-positions-e3g ir-sum-e3g figures-e3g
.PHONY: own-checks-e3g e3g-checks-faults

# The routed layout, fill aside, by the grade's bound
check-floorplan-e3g: $(E3G_DEF) $(G125_ENGINE_BUILD)/place.def
	$(call G125_FLOORPLAN_TOP,$(E3G_DEF),$(G125_UTILIZATION_MAX))

check-scan-e3g: $(E3G_NETLIST) $(G125_ENGINE_BUILD)/final.v $(E3G_CHAINS)
	$(call G125_SCAN_TOP,$(E3G_NETLIST)) --used $(E3G_USED) --report $(E3G_CHAINS)

check-slack-e3g: $(E3G_FINAL)
	python3 scripts/check_slack.py $(E3G) $(E3G_BUILD)/final.summary.txt $(E3G_PENDING)

check-spares-e3g: $(E3G_USED) $(E3G_DEF) $(G125_TOP_FINAL)
	$(call CHECK_SPARES,$(E3G_DEF),$(G125_TOP_BUILD)/spares.txt,$(E3G_USED),$(G125_LEFS_TOP)) \
		--report-left $(E3G_BUILD)/spares_left.txt

e3g-masks: $(G125_TOP_GDS) $(E3G_GDS)
	$(ECO2_PYTHON) scripts/mask_diff.py $(G125_TOP_GDS) $(E3G_GDS) --threads $(THREADS) --output $(E3G_BUILD)/masks.txt

scan-shift-e3g: $(E3G_NETLIST) $(E3G_CHAINS) $(G125_ENGINE_BUILD)/final.v
	@$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(E3G_CHECKS) $(CHECKS_KEEP) \
		CHECKS_ENGINE_NETLIST=$(G125_ENGINE_BUILD)/final.v CHECKS_TOP_NETLIST=$(E3G_NETLIST) \
		CHECKS_ENGINE_CHAINS=$(G125_ENGINE_BUILD)/scan_chains.txt CHECKS_TOP_CHAINS=$(E3G_CHAINS)

E3G_XCHECK_BENCH := $(E3G_SRC)/tb/xcheck_tb.sv
E3G_XCHECK_RTL    = -I $(E3G_SRC)/rtl $(E3G_RTL) $(E3G_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp.v $(E3G_SRC)/$(CHECKS_SRAM)
E3G_XCHECK_GATES  = -I $(E3G_SRC)/rtl $(CHECKS_CELLS) $(G125_ENGINE_BUILD)/final.v $(E3G_NETLIST) $(E3G_SRC)/$(CHECKS_SRAM)

xcheck-e3g: $(E3G_DESIGN) $(E3G_NETLIST) $(G125_ENGINE_BUILD)/final.v
	@mkdir -p $(E3G_CHECKS)
	python3 scripts/flag_watch.py $(G125_FLAGS) $(words $(ECO1_FLAG_BITS)) $(E3G_CHECKS)/flags_rtl.sv
	@$(call run_simulation,xcheck_tb,$(E3G_XCHECK_RTL) $(E3G_XCHECK_BENCH) $(E3G_CHECKS)/flags_rtl.sv,,$(E3G_CHECKS)/xcheck_top_rtl.log,xcheck: PASS)
	@$(call expect_line,$(E3G_CHECKS)/xcheck_top_rtl.log,flags: PASS)
	python3 scripts/flag_watch.py $(G125_FLAGS) $(words $(ECO1_FLAG_BITS)) $(E3G_CHECKS)/flags_netlist.sv --netlist $(E3G_NETLIST)
	@$(call run_simulation,xcheck_tb,$(E3G_XCHECK_GATES) $(E3G_XCHECK_BENCH) $(E3G_CHECKS)/flags_netlist.sv,$(SIM_NETLIST),$(E3G_CHECKS)/xcheck_top_netlist.log,xcheck: PASS)
	@$(call expect_line,$(E3G_CHECKS)/xcheck_top_netlist.log,flags: PASS)

# Release 1.4's hand-off netlist fails; the ECO's passes.
check-macro-reset-e3g: $(E3G_NETLIST) $(G125_TOP_FINAL) $(SRAM_LIB)
	$(call macro_reset_before,$(G125_TOP_BUILD)/final.v,macro_reset_g125,$(E3G_CHECKS)/macro_reset_before.log)
	$(call MACRO_RESET,$(E3G_NETLIST)) --label macro_reset_g125_eco3

E3G_FLAT_KEY = $(E3G)_flat_timing$(if $(filter signoff,$(FLAT_PARASITICS)),_signoff)

# No spare flop is used at the grade's top, so every spare clock pin must be
# free, as at the grade; the used list holds gates and tie cells alone.
E3G_FLAT := FLAT_NAME=flat_e3g FLAT_TOP_DIR=$(E3G_BUILD) FLAT_TOP_LEVEL=$(E3G) \
            FLAT_ENGINE_DIR=$(G125_ENGINE_BUILD) FLAT_ENGINE_LEVEL=$(G125_ENGINE) \
            FLAT_TOP_SDC=$(G125_TOP_SDC) FLAT_ENGINE_SDC=$(G125_ENGINE_SDC) \
            FLAT_PENDING=$(E3G_PENDING) FLAT_PENDING_KEY=$(E3G_FLAT_KEY) FLAT_NEW_SINKS='$(ECO1_NEW_SINKS)' \
            FLAT_TRIGGER_ENDPOINTS='$(ECO1_STATUS_BITS)' FLAT_SPARES='$(B2_SPARES)'

flat-timing-e3g: $(E3G_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(E3G_BUILD)/final_$(corner).spef)
	@$(MAKE) --no-print-directory flat-timing $(E3G_FLAT)

idle-power-e3g: $(E3G_DESIGN) $(E3G_NETLIST)
	@$(MAKE) --no-print-directory idle-power POWER_BUILD=$(BUILD)/power_e3g POWER_TOP_DIR=$(E3G_BUILD) \
		POWER_ENGINE_DIR=$(G125_ENGINE_BUILD) POWER_SOURCE=$(E3G_SRC) POWER_SPARES='$(B2_SPARES)' \
		POWER_PERIOD=$(G125_PERIOD) POWER_SDC=$(G125_TOP_SDC) SRAM_POWER_MW=$(G125_SRAM_MW)

# The straps are the grade's, so its partition positions serve.
ir-positions-e3g: ir-positions-g125

ir-sum-e3g:
	@$(call ir_sum,$(E3G_SIGNOFF),$(SIGNOFF_OUT)/engine_ir_g125,$(BUILD)/ir_sum_e3g.txt)

figures-e3g:
	@python3 scripts/eco1_figures.py --build $(BUILD) \
		--column "ECO 3" $(E3G) flat_e3g power_e3g ir_sum_e3g.txt | tee $(BUILD)/figures_e3g.rst; \
	exit $${PIPESTATUS[0]}

own-checks-e3g:
	@status=0; \
	$(MAKE) -k check-floorplan-e3g check-scan-e3g check-slack-e3g check-spares-e3g e3g-masks \
		scan-shift-e3g xcheck-e3g check-macro-reset-e3g || status=1; \
	$(MAKE) flat-timing-e3g || status=1; \
	$(MAKE) idle-power-e3g || status=1; \
	exit $$status

e3g-checks-faults: $(E3G_NETLIST) $(SRAM_LIB)
	$(call macro_reset_fault,$(E3G_NETLIST),$(E3G_CHECKS)/faults)

# ============================================================================
# Sign-off of both ECO 3 tops
# ============================================================================
# The sign-off command on each ECO top, then its own checks, flat timing on
# the command's extraction, IR drop and the figures. The partitions are the
# bases' and keep their verdicts; the command's LVS check at a top reads its
# partition's sign-off report, so a partition without one in this build is
# signed off first. When a layout cannot be built, nothing of it is judged
# and the run fails.

.PHONY: signoff-eco3
signoff-eco3:
	@status=0; \
	if $(MAKE) e3b-sources synth-e3b final-e3b equiv-e3b power-sources-e3b; then \
		test -f $(B2_SIGNOFF_ENGINE)/report.json \
			|| $(SIGNOFF) run signoff/$(ENGINE_B2).toml $(SIGNOFF_FLAGS) --out $(B2_SIGNOFF_ENGINE) || status=1; \
		$(SIGNOFF) run signoff/$(E3B).toml $(SIGNOFF_FLAGS) --out $(E3B_SIGNOFF) || status=1; \
		$(MAKE) own-checks-e3b || status=1; \
		$(MAKE) flat-timing-e3b FLAT_PARASITICS=signoff || status=1; \
		$(MAKE) ir-positions-e3b || status=1; \
		$(MAKE) ir-sum-e3b || status=1; \
		$(MAKE) figures-e3b || status=1; \
	else \
		echo "signoff: the $(E3B) layout was not built, so it is not judged"; status=1; \
	fi; \
	if $(MAKE) e3g-sources synth-e3g final-e3g equiv-e3g power-sources-e3g; then \
		test -f $(SIGNOFF_OUT)/$(G125_ENGINE)/report.json \
			|| $(SIGNOFF) run signoff/$(G125_ENGINE).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(G125_ENGINE) || status=1; \
		$(SIGNOFF) run signoff/$(E3G).toml $(SIGNOFF_FLAGS) --out $(E3G_SIGNOFF) || status=1; \
		$(MAKE) own-checks-e3g || status=1; \
		$(MAKE) flat-timing-e3g FLAT_PARASITICS=signoff || status=1; \
		$(MAKE) ir-positions-e3g || status=1; \
		$(MAKE) ir-sum-e3g || status=1; \
		$(MAKE) figures-e3g || status=1; \
	else \
		echo "signoff: the $(E3G) layout was not built, so it is not judged"; status=1; \
	fi; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
# The function checks of both ECO 3 tops run from their own sources once the
# views exist. Their layouts start from the routed ECO 2 and grade tops, so
# the layout lane follows those lanes.

.PHONY: ci-function-eco3 ci-flow-eco3

ci-function-eco3: ci-tools sram-views
	$(MAKE) e3b-sources synth-e3b e3g-sources synth-e3g
	$(SIGNOFF) run signoff/$(E3B).toml $(IR_NO_LAYOUT) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$(E3B).function
	$(SIGNOFF) run signoff/$(E3G).toml $(IR_NO_LAYOUT) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$(E3G).function

ci-flow-eco3: ci-flow-eco2 ci-g125 ci-function-eco3
	$(MAKE) final-e3b final-e3g
	$(MAKE) equiv-e3b equiv-e3g power-sources-e3b power-sources-e3g
	$(MAKE) -k check-floorplan-e3b check-scan-e3b check-slack-e3b check-spares-e3b e3b-masks scan-shift-e3b \
		xcheck-e3b check-macro-reset-e3b e3b-checks-faults
	$(MAKE) -k check-floorplan-e3g check-scan-e3g check-slack-e3g check-spares-e3g e3g-masks scan-shift-e3g \
		xcheck-e3g check-macro-reset-e3g e3g-checks-faults
	$(MAKE) flat-timing-e3b flat-timing-e3g
	$(SIGNOFF) run signoff/$(E3B).toml --only frozen,macros,grid,routing,antenna --out $(SIGNOFF_OUT)/$(E3B).layout
	$(SIGNOFF) run signoff/$(E3G).toml --only frozen,macros,grid,routing,antenna --out $(SIGNOFF_OUT)/$(E3G).layout
