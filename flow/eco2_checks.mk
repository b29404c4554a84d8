# ============================================================================
# eco2_checks.mk: own checks and figures of the ECO 2 top
# ============================================================================

# ECO 2 connects spares of the second base's top with metal alone. Its DEF,
# list of used spares and GDS are named below. The damaged cases also run
# on a stand-in of the second base when no ECO layout is at hand.

ECO2_CHECK_DEF   ?= $(ECO2_BUILD)/final.def
ECO2_CHECK_USED  ?= flow/$(ECO2)/spares_used.txt
ECO2_CHECK_GDS   ?= $(ECO2_BUILD)/final.gds
ECO2_CHECK_MASKS ?= $(ECO2_BUILD)/masks.txt
ECO2_CHECK_LEFT  ?= $(ECO2_BUILD)/spares_left.txt

ECO2_CHECKS      := $(BUILD)/checks_eco2
ECO2_FAULTS      := $(ECO2_CHECKS)/faults
ECO2_STANDIN     := $(ECO2_CHECKS)/standin
ECO2_LEFS_TOP    := $(KIT_CELL_LEF) $(SRAM_LEF) $(ENGINE_B2_VIEW_LEF)

# The mask comparison needs the Python that has the klayout module.
ECO2_PYTHON       = $(or $(PYTHON_EXE),$(error PYTHON_EXE names no Python with the klayout module))

.PHONY: check-spares-eco2 eco2-spares-faults eco2-spares-standin eco2-masks eco2-masks-faults
.PHONY: eco2-flat-faults eco2-flat-fault

# ----------------------------------------------------------------------------
# Spare check
# ----------------------------------------------------------------------------
# Unused spares as at the base. Each used spare must sit on the nets that
# the list gives, and each used flop on an ungated clk leaf, the design's
# reset and scan enable, and in a chain. The coverage rule of the base is
# replaced by a report of the spares left (spares_left.txt).

check-spares-eco2: $(ECO2_CHECK_USED) $(ECO2_CHECK_DEF) $(TOP_B2_FINAL)
	$(call CHECK_SPARES,$(ECO2_CHECK_DEF),$(TOP_B2_BUILD)/spares.txt,$(ECO2_CHECK_USED),$(ECO2_LEFS_TOP)) \
		--report-left $(ECO2_CHECK_LEFT)

# ----------------------------------------------------------------------------
# Mask comparison
# ----------------------------------------------------------------------------
# Every layer of the ECO against the second base, merged and flattened, and
# the placements of the top cell. Only the cuts and metals from mcon to met4
# may change. Their pin and label datatypes hold the ports, so they may not.

eco2-masks: $(TOP_B2_GDS) $(ECO2_CHECK_GDS)
	$(ECO2_PYTHON) scripts/mask_diff.py $(TOP_B2_GDS) $(ECO2_CHECK_GDS) --threads $(THREADS) --output $(ECO2_CHECK_MASKS)

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------
# The spare check must fail on copies of the ECO's DEF with a used flop's
# CLK and RESET_B back on its group's tie nets, its CLK on a gated clock,
# the chain closed past it, and an unused inverter driving an ECO net, and
# on a list of used spares that takes every XOR2. The mask comparison must
# pass one met2 square added to the second base, and fail one li1 and one
# met5 square, and a standard cell moved, on copies of the ECO's GDS. A
# flat session of the second base must fail a used spare flop that has no
# clock.

ECO2_SPARE_FAULTS := leave:'^FAIL  spare_used_clocks: .*spare_g[0-9]*_sdfrtp[0-9] CLK on the tie net spare_g[0-9]*_lo' \
	leave:'^FAIL  spare_used_controls: .*spare_g[0-9]*_sdfrtp[0-9] RESET_B on the tie net spare_g[0-9]*_hi' \
	gate:'^FAIL  spare_used_clocks: .*spare_g[0-9]*_sdfrtp[0-9] CLK on clknet_leaf_[0-9]*__.* reaches .*, not port clk' \
	unchain:'^FAIL  spare_used_chains: .*spare_g[0-9]*_sdfrtp[0-9] Q on .* reaches 0 chain inputs' \
	load:'^FAIL  spare_outputs: .*spare_g[0-9]*_inv[0-9] Y drives '

eco2-spares-faults: $(ECO2_CHECK_USED) $(ECO2_CHECK_DEF) $(TOP_B2_FINAL)
	@mkdir -p $(ECO2_FAULTS)
	@for case in $(ECO2_SPARE_FAULTS); do \
		kind=$${case%%:*}; pattern=$${case#*:}; \
		python3 tests/cases/spare_fault.py $$kind $(ECO2_CHECK_DEF) $(ECO2_FAULTS)/$$kind.def $(ECO2_CHECK_USED) || exit 1; \
		$(call CHECK_SPARES,$(ECO2_FAULTS)/$$kind.def,$(TOP_B2_BUILD)/spares.txt,$(ECO2_CHECK_USED),$(ECO2_LEFS_TOP)) \
			--report-left $(ECO2_FAULTS)/$$kind.left.txt > $(ECO2_FAULTS)/$$kind.log 2>&1; status=$$?; \
		[ $$status -eq 1 ] || { echo "check_spares.py gave $$status on the $$kind case"; exit 1; }; \
		grep -E "$$pattern" $(ECO2_FAULTS)/$$kind.log | head -1 || { echo "no failure line for the $$kind case"; exit 1; }; \
	done
	@{ cat $(ECO2_CHECK_USED); awk '$$2 ~ /__xor2_/ { print $$1 }' $(TOP_B2_BUILD)/spares.txt; } > $(ECO2_FAULTS)/xor2_used.txt
	@$(call CHECK_SPARES,$(ECO2_CHECK_DEF),$(TOP_B2_BUILD)/spares.txt,$(ECO2_FAULTS)/xor2_used.txt,$(ECO2_LEFS_TOP)) \
		--report-left $(ECO2_FAULTS)/xor2.left.txt > $(ECO2_FAULTS)/xor2.log 2>&1; status=$$?; \
	[ $$status -eq 1 ] || { echo "check_spares.py gave $$status with every XOR2 used"; exit 1; }
	@grep -E '^FAIL  spare_left: .*no unused xor2 left' $(ECO2_FAULTS)/xor2.log

ECO2_MASK_DIFF = $(ECO2_PYTHON) scripts/mask_diff.py $(TOP_B2_GDS) $(1) --threads 1 > $(2) 2>&1

# The three comparisons run side by side, each on one core.
eco2-masks-faults: $(TOP_B2_GDS) $(ECO2_CHECK_GDS)
	@mkdir -p $(ECO2_FAULTS)
	$(ECO2_PYTHON) tests/cases/mask_fault.py $(TOP_B2_GDS) $(ECO2_FAULTS)/met2.gds met2
	$(ECO2_PYTHON) tests/cases/mask_fault.py $(ECO2_CHECK_GDS) $(ECO2_FAULTS)/li1_met5.gds li1 met5
	$(ECO2_PYTHON) tests/cases/mask_fault.py $(ECO2_CHECK_GDS) $(ECO2_FAULTS)/move.gds move
	@for case in met2 li1_met5 move; do \
		( $(call ECO2_MASK_DIFF,$(ECO2_FAULTS)/$$case.gds,$(ECO2_FAULTS)/masks_$$case.log); \
		  echo $$? > $(ECO2_FAULTS)/masks_$$case.status ) & \
	done; wait
	@[ "$$(cat $(ECO2_FAULTS)/masks_met2.status)" -eq 0 ] \
		|| { echo "mask_diff.py failed a met2 square"; tail -3 $(ECO2_FAULTS)/masks_met2.log; exit 1; }
	@grep -E '^met2 +69/20 +changed +1\.000$$' $(ECO2_FAULTS)/masks_met2.log
	@[ "$$(cat $(ECO2_FAULTS)/masks_li1_met5.status)" -eq 1 ] \
		|| { echo "mask_diff.py gave $$(cat $(ECO2_FAULTS)/masks_li1_met5.status) on li1 and met5 squares"; exit 1; }
	@grep -E '^li1: changed$$' $(ECO2_FAULTS)/masks_li1_met5.log
	@grep -E '^MASK DIFF FAIL: .*li1 changed.*met5 changed' $(ECO2_FAULTS)/masks_li1_met5.log
	@[ "$$(cat $(ECO2_FAULTS)/masks_move.status)" -eq 1 ] \
		|| { echo "mask_diff.py gave $$(cat $(ECO2_FAULTS)/masks_move.status) on a moved cell"; exit 1; }
	@grep -E '^hierarchy: changed, .*1 placement gone' $(ECO2_FAULTS)/masks_move.log | cut -c1-200

eco2-flat-faults: $(ENGINE_B2_FINAL) $(TOP_B2_FINAL)
	@mkdir -p $(ECO2_FAULTS)
	@awk '$$2 ~ /__sdfrtp_/ { print $$1; exit }' $(TOP_B2_BUILD)/spares.txt > $(ECO2_FAULTS)/flat_used.txt
	@$(MAKE) --no-print-directory eco2-flat-fault $(B2_FLAT) FLAT_NAME=checks_eco2/flat \
		FLAT_SPARES_USED=$(ECO2_FAULTS)/flat_used.txt

eco2-flat-fault:
	@$(call flat_session,func,tt,$(TOP_SDC),$(FLAT_DIR)/func_tt)
	@( $(call flat_report,$(FLAT_DIR),func_tt) ) > $(FLAT_DIR)/report.log; status=$$?; \
	[ $$status -eq 1 ] || { echo "flat timing gave $$status, not a failure, on a used spare flop without a clock"; exit 1; }
	@grep -E '^  func tt used spare clock pins: 1 found, no clock at: spare_g' $(FLAT_DIR)/report.txt

# ----------------------------------------------------------------------------
# Stand-in
# ----------------------------------------------------------------------------
# A flop and a gate of the second base's top connected as an ECO would
# connect them, with their list of used spares. The spare check and its
# damaged cases run on it without an ECO layout. The mask cases take the
# second base's GDS in place of the ECO's (ECO2_CHECK_GDS=$(TOP_B2_GDS)).

eco2-spares-standin: $(TOP_B2_FINAL)
	@mkdir -p $(ECO2_CHECKS)
	python3 tests/cases/spare_fault.py use $(TOP_B2_BUILD)/final.def $(ECO2_STANDIN).def $(ECO2_STANDIN)_used.txt
	@$(MAKE) --no-print-directory check-spares-eco2 eco2-spares-faults \
		ECO2_CHECK_DEF=$(ECO2_STANDIN).def ECO2_CHECK_USED=$(ECO2_STANDIN)_used.txt ECO2_CHECK_LEFT=$(ECO2_STANDIN)_left.txt

# ----------------------------------------------------------------------------
# Own checks of the ECO top
# ----------------------------------------------------------------------------
# The ECO top is judged with the release 1.0 scripts in make calls of its
# own, as the ECO 1 top and the second base are. The used spares count like
# any other cell: the scan check counts the used flops, and flat timing
# skips them in its spare clock item and requires a clock at each.
#
# ECO2_LAYOUT and ECO2_EQUIV name the targets that build and prove the ECO
# layout. Empty, they take build/trg_top_b2_eco2/ as it stands.

ECO2_LAYOUT    ?= final-eco2
ECO2_EQUIV     ?= equiv-eco2
ECO2_NETLIST   := $(ECO2_BUILD)/final.v
ECO2_DEF       := $(ECO2_BUILD)/final.def
ECO2_CHAINS    := $(ECO2_BUILD)/scan_chains.txt
ECO2_SIGNOFF   := $(SIGNOFF_OUT)/$(ECO2)
ECO2_USED      := flow/$(ECO2)/spares_used.txt

# The triggered flags with the clear strobe and SEEN, watched in the reset
# check; the used flops carry their register's name on their output net.
ECO2_FLAGS     := u_regs.triggered,u_regs.seen,u_regs.clear
ECO2_NEW_SINKS := $(ECO1_NEW_SINKS)

.PHONY: check-floorplan-eco2 check-scan-eco2 check-slack-eco2 scan-shift-eco2 xcheck-eco2 flat-timing-eco2
.PHONY: idle-power-eco2 ir-positions-eco2 ir-sum-eco2 figures-eco2 own-checks-eco2 eco2-checks-faults


check-floorplan-eco2: $(ECO2_DEF) $(ENGINE_B2_BUILD)/place.def
	python3 scripts/check_floorplan.py --level top --def $(ECO2_DEF) \
		$(foreach lef,$(B2_LEFS_TOP),--lef $(lef)) --engine-def $(ENGINE_B2_BUILD)/place.def \
		$(foreach file,$(wildcard flow/$(TOP)/*.tcl),--settings $(file)) --spares '$(B2_SPARES)'

check-scan-eco2: $(ECO2_NETLIST) $(ECO2_CHAINS) $(ENGINE_B2_BUILD)/final.v $(TOP_B2_BUILD)/scan_chains.txt
	$(call B2_SCAN_TOP,$(ECO2_NETLIST)) --used $(ECO2_USED) --report $(ECO2_CHAINS) \
		--reference $(TOP_B2_BUILD)/scan_chains.txt --max-change 1

check-slack-eco2: $(ECO2_FINAL)
	python3 scripts/check_slack.py trg_top $(ECO2_BUILD)/final.summary.txt

scan-shift-eco2: $(ECO2_NETLIST) $(ECO2_CHAINS) $(ENGINE_B2_BUILD)/final.v
	@$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(ECO2_CHECKS) $(CHECKS_KEEP) \
		CHECKS_ENGINE_NETLIST=$(ENGINE_B2_BUILD)/final.v CHECKS_TOP_NETLIST=$(ECO2_NETLIST) \
		CHECKS_ENGINE_CHAINS=$(ENGINE_B2_BUILD)/scan_chains.txt CHECKS_TOP_CHAINS=$(ECO2_CHAINS)

# The patched reset check on the patched RTL and on the ECO netlist with the
# partition's routed netlist, register reads included
ECO2_XCHECK_BENCH := $(ECO2_SRC)/tb/xcheck_tb.sv
ECO2_XCHECK_RTL    = -I $(ECO2_SRC)/rtl $(ECO2_RTL) $(ECO2_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp.v $(ECO2_SRC)/$(CHECKS_SRAM)
ECO2_XCHECK_GATES  = -I $(ECO2_SRC)/rtl $(CHECKS_CELLS) $(ENGINE_B2_BUILD)/final.v $(ECO2_NETLIST) $(ECO2_SRC)/$(CHECKS_SRAM)

xcheck-eco2: $(ECO2_DESIGN) $(ECO2_NETLIST) $(ENGINE_B2_BUILD)/final.v
	@mkdir -p $(ECO2_CHECKS)
	python3 scripts/flag_watch.py $(ECO2_FLAGS) $(words $(ECO1_FLAG_BITS)) $(ECO2_CHECKS)/flags_rtl.sv
	@$(call run_simulation,xcheck_tb,$(ECO2_XCHECK_RTL) $(ECO2_XCHECK_BENCH) $(ECO2_CHECKS)/flags_rtl.sv,,$(ECO2_CHECKS)/xcheck_top_rtl.log,xcheck: PASS)
	@$(call expect_line,$(ECO2_CHECKS)/xcheck_top_rtl.log,flags: PASS)
	python3 scripts/flag_watch.py $(ECO2_FLAGS) $(words $(ECO1_FLAG_BITS)) $(ECO2_CHECKS)/flags_netlist.sv --netlist $(ECO2_NETLIST)
	@$(call run_simulation,xcheck_tb,$(ECO2_XCHECK_GATES) $(ECO2_XCHECK_BENCH) $(ECO2_CHECKS)/flags_netlist.sv,$(SIM_NETLIST),$(ECO2_CHECKS)/xcheck_top_netlist.log,xcheck: PASS)
	@$(call expect_line,$(ECO2_CHECKS)/xcheck_top_netlist.log,flags: PASS)

# ----------------------------------------------------------------------------
# Flat timing, idle power and IR drop
# ----------------------------------------------------------------------------
# Both levels flat, the second base's partition with the ECO top. The
# triggered flags and the used spare flops must be clk sinks, the trigger
# group of each engine must reach its STATUS bit, and no unused spare clock
# pin may have a clock.

ECO2_FLAT := FLAT_NAME=flat_eco2 FLAT_TOP_DIR=$(ECO2_BUILD) FLAT_TOP_LEVEL=$(ECO2) \
             FLAT_ENGINE_DIR=$(ENGINE_B2_BUILD) FLAT_ENGINE_LEVEL=$(ENGINE_B2) \
             FLAT_PENDING_KEY=flat_timing_eco2 FLAT_NEW_SINKS='$(ECO2_NEW_SINKS)' \
             FLAT_TRIGGER_ENDPOINTS='$(ECO1_STATUS_BITS)' FLAT_SPARES='$(B2_SPARES)' \
             FLAT_SPARES_USED=$(ECO2_USED)

flat-timing-eco2: $(ECO2_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(ECO2_BUILD)/final_$(corner).spef)
	@$(MAKE) --no-print-directory flat-timing $(ECO2_FLAT)

ECO2_POWER := POWER_BUILD=$(BUILD)/power_eco2 POWER_TOP_DIR=$(ECO2_BUILD) \
              POWER_ENGINE_DIR=$(ENGINE_B2_BUILD) POWER_SOURCE=$(ECO2_SRC) POWER_SPARES='$(B2_SPARES)'

idle-power-eco2: $(ECO2_DESIGN) $(ECO2_NETLIST)
	@$(MAKE) --no-print-directory idle-power $(ECO2_POWER)

# The partition is the second base's, fed where the ECO top's straps reach
# it; the straps are the second base's, so its positions serve.
ir-positions-eco2: ir-positions-b2

ir-sum-eco2:
	@$(call ir_sum,$(ECO2_SIGNOFF),$(SIGNOFF_OUT)/engine_ir_b2,$(BUILD)/ir_sum_eco2.txt)

# ----------------------------------------------------------------------------
# Figures beside the second base
# ----------------------------------------------------------------------------

figures-eco2:
	@python3 scripts/eco1_figures.py --build $(BUILD) --column "second base" $(TOP_B2) flat_b2 power_b2 ir_sum_b2.txt \
		--column "ECO 2" $(ECO2) flat_eco2 power_eco2 ir_sum_eco2.txt | tee $(BUILD)/figures_eco2.rst; \
	exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------

own-checks-eco2:
	@status=0; \
	$(MAKE) -k check-floorplan-eco2 check-scan-eco2 check-slack-eco2 check-spares-eco2 eco2-masks \
		scan-shift-eco2 xcheck-eco2 || status=1; \
	$(MAKE) flat-timing-eco2 || status=1; \
	$(MAKE) idle-power-eco2 || status=1; \
	exit $$status

eco2-checks-faults: eco2-spares-faults eco2-masks-faults eco2-flat-faults
