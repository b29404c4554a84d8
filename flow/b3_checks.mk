# ============================================================================
# b3_checks.mk: own checks, figures and CI lane of the third base
# ============================================================================

# The third base is judged with the second base's scripts in make calls that
# set the checks' own variables (CHECKS_*, FLAT_*, POWER_*), never
# ENGINE_BUILD or TOP_BUILD, so that no released stage is rebuilt into a
# third-base folder. Its constraints, period and SRAM power are release
# 1.3's. The floorplan is its own, so the checks read its sizes and keep-outs
# from the layout and its settings.

B3_CHECKS         := $(BUILD)/checks_b3
B3_FAULTS         := $(B3_CHECKS)/faults
B3_SIGNOFF_ENGINE := $(SIGNOFF_OUT)/$(B3_ENGINE)
B3_SIGNOFF_TOP    := $(SIGNOFF_OUT)/$(B3_TOP)
B3_LEFS_TOP       := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF) $(B3_ENGINE_VIEW_LEF)

# The third base's open items stand in the one pending list of the project.
B3_PENDING        := tb/pending

# The triggered flags with the clear strobe and SEEN, as at the ECO 2 top
B3_FLAGS          := $(ECO2_FLAGS)

# $(call b3_setting,LEVEL,NAME) prints one variable of a level's layout
# settings, and fails when the settings do not set it.
b3_setting = printf 'source flow/%s/settings.tcl\nputs [set %s]\n' $(1) $(2) | tclsh /dev/stdin

.PHONY: check-floorplan-b3 check-scan-b3 check-slack-b3 check-spares-b3 scan-shift-b3 xcheck-b3
.PHONY: flat-timing-b3 flat-timing-faults-b3 idle-power-b3 power-sources-b3 ir-positions-b3 ir-sum-b3
.PHONY: sram-nets-b3 picture-b3 figures-b3 own-checks-b3 b3-checks-faults early-engine-b3 early-top-b3
.PHONY: classes-b3 classes-final-b3 check-classes-b3 ci-b3 signoff-b3

# ----------------------------------------------------------------------------
# Floorplan, scan chains and slack
# ----------------------------------------------------------------------------
# The derivative outline: a 4:3 die of at most 5.00 mm2, release 1.0's pins,
# macros and layers, and the utilization by the plan's measure and by
# region, reported without a bound. The top is read after its gates stage,
# which moves the bank clock gates and legalizes the cells around them, from
# a DEF of that stage's database. The settings are those that the stages
# read, each level's own last.

B3_TOP_GATES_DEF := $(B3_TOP_BUILD)/gates.def

$(eval $(call stage,$(B3_TOP),gates_def,flow/write_def.tcl,$(B3_TOP_BUILD)/gates.odb,,$(B3_TOP_GATES_DEF)))

B3_ENGINE_LAYOUT_FILES := $(wildcard flow/$(ENGINE)/*.tcl) flow/$(ENGINE_B2)/settings.tcl $(wildcard flow/$(B3_ENGINE)/*.tcl)
B3_TOP_LAYOUT_FILES    := $(addprefix flow/$(TOP)/,settings.tcl pdn.tcl cts.tcl groute.tcl route.tcl eco.tcl finish.tcl) \
                          flow/$(TOP_B2)/settings.tcl flow/$(G125_TOP)/gates.tcl $(wildcard flow/$(B3_TOP)/*.tcl)

B3_FLOORPLAN_ENGINE = python3 scripts/check_floorplan.py --level engine --outline derivative --def $(1) \
	$(foreach lef,$(ENGINE_LEFS),--lef $(lef)) $(foreach file,$(B3_ENGINE_LAYOUT_FILES),--settings $(file))
B3_FLOORPLAN_TOP = python3 scripts/check_floorplan.py --level top --outline derivative --def $(1) \
	$(foreach lef,$(B3_LEFS_TOP),--lef $(lef)) --engine-def $(2) \
	$(foreach file,$(B3_TOP_LAYOUT_FILES),--settings $(file)) --spares '$(B2_SPARES)'

check-floorplan-b3: $(B3_ENGINE_BUILD)/place.def $(B3_TOP_GATES_DEF) $(B3_ENGINE_VIEW_LEF)
	$(call B3_FLOORPLAN_ENGINE,$(B3_ENGINE_BUILD)/place.def)
	$(call B3_FLOORPLAN_TOP,$(B3_TOP_GATES_DEF),$(B3_ENGINE_BUILD)/place.def)

B3_SCAN_TOP = python3 scripts/check_scan.py --netlist $(1) --chains 8 \
	--partition $(B3_ENGINE_BUILD)/final.v --partition-chains 2 \
	$(foreach pattern,$(SYNC_FIRST),--sync-first '$(pattern)') \
	$(foreach lef,$(KIT_CELL_LEF) $(SRAM_LEF) $(B3_ENGINE_VIEW_LEF),--lef $(lef)) --exclude '$(B2_SPARES)'

check-scan-b3: $(B3_ENGINE_BUILD)/final.v $(B3_TOP_BUILD)/final.v $(B3_ENGINE_VIEW_LEF)
	python3 scripts/check_scan.py --netlist $(B3_ENGINE_BUILD)/final.v --chains 2 --lef $(KIT_CELL_LEF) \
		--exclude '$(B2_SPARES)' --report $(B3_ENGINE_BUILD)/scan_chains.txt
	$(call B3_SCAN_TOP,$(B3_TOP_BUILD)/final.v) --report $(B3_TOP_BUILD)/scan_chains.txt

check-slack-b3: $(B3_ENGINE_FINAL) $(B3_TOP_FINAL)
	python3 scripts/check_slack.py $(B3_ENGINE) $(B3_ENGINE_BUILD)/final.summary.txt $(B3_PENDING)
	python3 scripts/check_slack.py $(B3_TOP) $(B3_TOP_BUILD)/final.summary.txt $(B3_PENDING)

# ----------------------------------------------------------------------------
# Spare check
# ----------------------------------------------------------------------------
# Release 1.2's mix, ties, protection and coverage on the third base's own
# plans, none used (flow/LEVEL/spares_used.txt). Each level's keep-outs, halo and channel bound are read
# from its settings: the top's plan keeps 5 um from the die edge and 10 um
# from the macros, since its edge strips are only 30 to 35 um high.

# $(call b3_spares,LEVEL,DEF,SPARE_MAP,LEFS) with the plan's keep-outs. The
# partition holds no macro, so its settings give no halo.
define b3_spares
edge=$$($(call b3_setting,$(1),spare_edge_keepout)) && \
clearance=$$($(call b3_setting,$(1),spare_macro_clearance)) && \
channel=$$($(call b3_setting,$(1),spare_channel_max)) && \
halo=$$(printf 'source flow/%s/settings.tcl\nif {[info exists macro_halo]} {puts $$macro_halo}\n' $(1) | tclsh /dev/stdin) \
	|| { echo "no spare keep-outs in flow/$(1)/settings.tcl"; exit 1; }; \
$(call CHECK_SPARES,$(2),$(3),flow/$(1)/spares_used.txt,$(4)) \
	--edge-keepout $$edge --macro-clearance $$clearance --channel-max $$channel $${halo:+--halo $$halo}
endef

check-spares-b3: $(B3_ENGINE_FINAL) $(B3_TOP_FINAL) $(B3_ENGINE_VIEW_LEF)
	@$(call b3_spares,$(B3_ENGINE),$(B3_ENGINE_BUILD)/final.def,$(B3_ENGINE_BUILD)/spares.txt,$(KIT_CELL_LEF))
	@$(call b3_spares,$(B3_TOP),$(B3_TOP_BUILD)/final.def,$(B3_TOP_BUILD)/spares.txt,$(KIT_CELL_LEF) $(SRAM_LEF) $(B3_ENGINE_VIEW_LEF)) \
		--regfile u_regs. --regfile-groups 4

# ----------------------------------------------------------------------------
# Scan shift and reset X check
# ----------------------------------------------------------------------------
# The reset check runs the patched bench, register reads included, on the
# third base's RTL and on both routed netlists, with the triggered flags,
# the clear strobe and SEEN watched as at the ECO 2 top.

B3_XCHECK_BENCH := $(B3_SRC)/tb/xcheck_tb.sv
B3_XCHECK_RTL    = -I $(B3_SRC)/rtl $(B3_RTL) $(B3_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp.v $(B3_SRC)/$(CHECKS_SRAM)
B3_XCHECK_GATES  = -I $(B3_SRC)/rtl $(CHECKS_CELLS) $(B3_ENGINE_BUILD)/final.v $(B3_TOP_BUILD)/final.v $(B3_SRC)/$(CHECKS_SRAM)

scan-shift-b3: $(B3_ENGINE_BUILD)/final.v $(B3_TOP_BUILD)/final.v
	@$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(B3_CHECKS) $(CHECKS_KEEP) \
		CHECKS_ENGINE_NETLIST=$(B3_ENGINE_BUILD)/final.v CHECKS_TOP_NETLIST=$(B3_TOP_BUILD)/final.v \
		CHECKS_ENGINE_CHAINS=$(B3_ENGINE_BUILD)/scan_chains.txt CHECKS_TOP_CHAINS=$(B3_TOP_BUILD)/scan_chains.txt

xcheck-b3: $(B3_DESIGN) $(B3_ENGINE_BUILD)/final.v $(B3_TOP_BUILD)/final.v
	@mkdir -p $(B3_CHECKS)
	@$(call run_simulation,xcheck_tb,$(CHECKS_CELLS) $(B3_ENGINE_BUILD)/final.v $(B3_XCHECK_BENCH),$(SIM_NETLIST) -DXCHECK_ENGINE,$(B3_CHECKS)/xcheck_engine_netlist.log,xcheck: PASS)
	python3 scripts/flag_watch.py $(B3_FLAGS) $(words $(ECO1_FLAG_BITS)) $(B3_CHECKS)/flags_rtl.sv
	@$(call run_simulation,xcheck_tb,$(B3_XCHECK_RTL) $(B3_XCHECK_BENCH) $(B3_CHECKS)/flags_rtl.sv,,$(B3_CHECKS)/xcheck_top_rtl.log,xcheck: PASS)
	@$(call expect_line,$(B3_CHECKS)/xcheck_top_rtl.log,flags: PASS)
	python3 scripts/flag_watch.py $(B3_FLAGS) $(words $(ECO1_FLAG_BITS)) $(B3_CHECKS)/flags_netlist.sv --netlist $(B3_TOP_BUILD)/final.v
	@$(call run_simulation,xcheck_tb,$(B3_XCHECK_GATES) $(B3_XCHECK_BENCH) $(B3_CHECKS)/flags_netlist.sv,$(SIM_NETLIST),$(B3_CHECKS)/xcheck_top_netlist.log,xcheck: PASS)
	@$(call expect_line,$(B3_CHECKS)/xcheck_top_netlist.log,flags: PASS)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both levels flat at 9.259 ns with the released budgets of 5.5 ns
# (constraints/partition_budgets.txt) at all four engine positions and in
# the trigger group to STATUS. The runs on the router's and on the sign-off
# command's parasitics have pending keys of their own.

B3_FLAT_KEY = $(B3_TOP)_flat_timing$(if $(filter signoff,$(FLAT_PARASITICS)),_signoff)

B3_FLAT := FLAT_NAME=flat_b3 FLAT_TOP_DIR=$(B3_TOP_BUILD) FLAT_TOP_LEVEL=$(B3_TOP) \
           FLAT_ENGINE_DIR=$(B3_ENGINE_BUILD) FLAT_ENGINE_LEVEL=$(B3_ENGINE) \
           FLAT_PENDING=$(B3_PENDING) FLAT_PENDING_KEY=$(B3_FLAT_KEY) FLAT_NEW_SINKS='$(ECO2_NEW_SINKS)' \
           FLAT_TRIGGER_ENDPOINTS='$(ECO1_STATUS_BITS)' FLAT_SPARES='$(B2_SPARES)'

flat-timing-b3: $(B3_ENGINE_FINAL) $(B3_TOP_FINAL)
	@$(MAKE) --no-print-directory flat-timing $(B3_FLAT)

# The triggered flags are clk sinks and the trigger paths reach STATUS, so
# the named-register case takes a register that is not in the design and
# one that no trigger reaches.
flat-timing-faults-b3: $(B3_ENGINE_FINAL) $(B3_TOP_FINAL)
	@$(MAKE) --no-print-directory flat-timing-faults $(B3_FLAT) \
		FLAT_NAMES_SINK='u_regs.triggered[4]' FLAT_NAMES_ENDPOINT='u_capture.sample[0]'

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

B3_POWER := POWER_BUILD=$(BUILD)/power_b3 POWER_TOP_DIR=$(B3_TOP_BUILD) \
            POWER_ENGINE_DIR=$(B3_ENGINE_BUILD) POWER_SOURCE=$(B3_SRC) POWER_SPARES='$(B2_SPARES)'

idle-power-b3: $(B3_DESIGN) $(B3_ENGINE_FINAL) $(B3_TOP_FINAL)
	@$(MAKE) --no-print-directory idle-power $(B3_POWER)

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------
# Fed as the second base: the top at both ends of every met5 strap at the
# die edge, the partition where the top's straps via down to it at each of
# its four positions.

B3_IR_SOURCES   := $(B3_TOP_BUILD)/power_sources.toml
B3_IR_ENGINE    := $(B3_ENGINE_BUILD)/power_sources.toml
B3_IR_POSITIONS := $(B3_ENGINE_BUILD)/power_sources

$(eval $(call ir_sources_top,$(B3_TOP_BUILD)/final.def,$(B3_IR_SOURCES)))
$(eval $(call ir_sources_engine,$(B3_ENGINE_BUILD)/final.def,$(B3_TOP_BUILD)/final.def,$(B3_IR_ENGINE),$(B3_IR_POSITIONS)))

power-sources-b3: $(B3_IR_SOURCES) $(B3_IR_ENGINE)

ir-positions-b3: $(B3_IR_ENGINE)
	@status=0; for position in $(IR_ENGINE_POSITIONS); do \
		$(SIGNOFF) run signoff/$(B3_ENGINE).toml --only ir -j $(THREADS) -D power_sources=$(B3_IR_POSITIONS)/$$position.toml \
			--out $(SIGNOFF_OUT)/engine_ir_b3.$$position || status=1; \
	done; exit $$status

ir-sum-b3:
	@$(call ir_sum,$(B3_SIGNOFF_TOP),$(SIGNOFF_OUT)/engine_ir_b3,$(BUILD)/ir_sum_b3.txt)

# ----------------------------------------------------------------------------
# SRAM read-data loads
# ----------------------------------------------------------------------------
# The read-data nets of the routed top with their wires and extracted
# capacitance at ss

$(eval $(call stage,$(B3_TOP),final_sram_nets,flow/$(TOP)/report_sram_nets.tcl,$(B3_TOP_FINAL),$(B3_TOP_SETTINGS) $(B3_TOP_BUILD)/final_ss.spef,$(B3_TOP_BUILD)/final_sram_nets.txt,$(B3_TOP_ENV) CORNERS=ss STAGE_SPEF=$(B3_TOP_BUILD)/final_ss.spef))

sram-nets-b3: $(B3_TOP_BUILD)/final_sram_nets.txt
	@tail -7 $<

# ----------------------------------------------------------------------------
# Setup slack by path class
# ----------------------------------------------------------------------------
# The grade's classes with the reset ports added at the top, placed databases against
# the exit bar of the timing work (with the placement's wire estimate),
# routed ones against zero with their parasitics. make classes-b3 prints
# the placed tables.

B3_CLASS_TARGET  := 0.45
B3_CLASS_SCRIPTS := flow/classes.tcl flow/load.tcl

$(eval $(call stage,$(B3_ENGINE),classes_place,flow/classes.tcl,$(B3_ENGINE_BUILD)/place.odb,$(B3_CLASS_SCRIPTS) flow/$(B3_ENGINE)/classes.txt $(ENGINE_SDC),$(B3_ENGINE_BUILD)/classes_place.txt,$(B3_ENGINE_ENV) CLASS_TABLE=flow/$(B3_ENGINE)/classes.txt CLASS_TARGET=$(B3_CLASS_TARGET)))
$(eval $(call stage,$(B3_ENGINE),classes_final,flow/classes.tcl,$(B3_ENGINE_FINAL),$(B3_CLASS_SCRIPTS) flow/$(B3_ENGINE)/classes.txt $(ENGINE_SDC) $(B3_ENGINE_BUILD)/final_ss.spef,$(B3_ENGINE_BUILD)/classes_final.txt,$(B3_ENGINE_ENV) CLASS_TABLE=flow/$(B3_ENGINE)/classes.txt CLASS_TARGET=0 STAGE_SPEF=$(B3_ENGINE_BUILD)/final_ss.spef))
$(eval $(call stage,$(B3_TOP),classes_place,flow/classes.tcl,$(B3_TOP_BUILD)/gates.odb,$(B3_CLASS_SCRIPTS) flow/$(B3_TOP)/classes.txt $(B3_TOP_SETTINGS),$(B3_TOP_BUILD)/classes_place.txt,$(B3_TOP_ENV) CLASS_TABLE=flow/$(B3_TOP)/classes.txt CLASS_TARGET=$(B3_CLASS_TARGET)))
$(eval $(call stage,$(B3_TOP),classes_final,flow/classes.tcl,$(B3_TOP_FINAL),$(B3_CLASS_SCRIPTS) flow/$(B3_TOP)/classes.txt $(B3_TOP_SETTINGS) $(B3_TOP_BUILD)/final_ss.spef,$(B3_TOP_BUILD)/classes_final.txt,$(B3_TOP_ENV) CLASS_TABLE=flow/$(B3_TOP)/classes.txt CLASS_TARGET=0 STAGE_SPEF=$(B3_TOP_BUILD)/final_ss.spef))

classes-b3: $(B3_ENGINE_BUILD)/classes_place.txt $(B3_TOP_BUILD)/classes_place.txt
	@cat $^

check-classes-b3: $(B3_ENGINE_BUILD)/classes_place.txt $(B3_TOP_BUILD)/classes_place.txt
	python3 scripts/check_classes.py $^ --target $(B3_CLASS_TARGET)

classes-final-b3: $(B3_ENGINE_BUILD)/classes_final.txt $(B3_TOP_BUILD)/classes_final.txt
	@cat $^

# ----------------------------------------------------------------------------
# Early checks
# ----------------------------------------------------------------------------

early-engine-b3: $(B3_ENGINE_BUILD)/place.def
	$(SIGNOFF) run signoff/$(B3_ENGINE).toml $(IR_NO_LAYOUT) --early $< --out $(SIGNOFF_OUT)/$(B3_ENGINE).early

early-top-b3: $(B3_TOP_BUILD)/place.def $(B3_ENGINE_VIEW_LEF) $(B3_ENGINE_VIEW_LIBS)
	$(SIGNOFF) run signoff/$(B3_TOP).toml $(IR_NO_LAYOUT) --early $< --out $(SIGNOFF_OUT)/$(B3_TOP).early

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

picture-b3: $(B3_TOP_BUILD)/final.def $(B3_ENGINE_VIEW_LEF)
	PICTURE_LEFS="$(B3_LEFS_TOP)" PICTURE_DEF=$< PICTURE_PNG=$(B3_TOP_BUILD)/final.png PICTURE_RESOLUTION=2 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/$(TOP)/picture.tcl \
		> $(B3_TOP_BUILD)/picture.log 2>&1 || { tail -20 $(B3_TOP_BUILD)/picture.log; exit 1; }
	convert $(B3_TOP_BUILD)/final.png -resize 1000x -colors 64 runs/$(B3_TOP)_layout.png

# ----------------------------------------------------------------------------
# Figures beside release 1.3
# ----------------------------------------------------------------------------
# Release 1.3 is the ECO 2 top, whose function the third base has. A build
# without it takes B3_FIGURES_BESIDE= for the third base's column alone.

B3_FIGURES_BESIDE ?= --column "release 1.3" $(ECO2) flat_eco2 power_eco2 ir_sum_eco2.txt

figures-b3:
	@python3 scripts/eco1_figures.py --build $(BUILD) $(B3_FIGURES_BESIDE) \
		--column "third base" $(B3_TOP) flat_b3 power_b3 ir_sum_b3.txt | tee $(BUILD)/figures_b3.rst; \
	exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------

own-checks-b3:
	@status=0; \
	$(MAKE) -k check-floorplan-b3 check-scan-b3 check-slack-b3 check-spares-b3 scan-shift-b3 xcheck-b3 \
		sram-nets-b3 check-macro-reset-b3 || status=1; \
	$(MAKE) flat-timing-b3 || status=1; \
	$(MAKE) idle-power-b3 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------
# The derivative floorplan check must fail a die enlarged past 5.00 mm2, an
# engine channel widened past 40 um, a north pin over the engine column,
# two south pins and two engine pins swapped, and an engine's met3 left
# open at the top. The spare check must fail a spare moved into the top's
# die-edge keep-out, the scan check the engine's spare flops without their
# pattern, the slack check a negative slack, the class check a bar above
# every class and a table cut short, scan shift a chain broken in the top,
# the reset check the patched RTL without the reset of the triggered flags,
# idle power swapped activity, and flat timing the damaged cases of release
# 1.0 on the third base's layouts.

B3_FLOORPLAN_FAULTS := outline:'^FAIL  floorplan_outline: die area [0-9]+ um2 against 5000000' \
	channel:'^FAIL  floorplan_channels: engine column aligned True, channels .* against at most 40' \
	north:'^FAIL  floorplan_pins: top north pins from .* um short of the engines' \
	order:'^FAIL  floorplan_pins: top south edge out of release 1.0.s order: .* pin [0-9]+ is test_mode, expected scan_en' \
	blockage:'^FAIL  floorplan_layers: top routing blocked on met1 to met4 .*, open: u_engine1 met3'

b3-checks-faults: $(B3_ENGINE_BUILD)/place.def $(B3_TOP_GATES_DEF) $(B3_ENGINE_FINAL) $(B3_TOP_FINAL) \
		$(B3_ENGINE_BUILD)/final.v $(B3_TOP_BUILD)/final.v \
		$(B3_ENGINE_BUILD)/classes_place.txt $(B3_TOP_BUILD)/classes_place.txt $(B3_DESIGN)
	@mkdir -p $(B3_FAULTS)
	@for case in $(B3_FLOORPLAN_FAULTS); do \
		kind=$${case%%:*}; pattern=$${case#*:}; \
		python3 tests/cases/derivative_floorplan_fault.py $$kind $(B3_TOP_GATES_DEF) $(B3_FAULTS)/$$kind.def || exit 1; \
		$(call B3_FLOORPLAN_TOP,$(B3_FAULTS)/$$kind.def,$(B3_ENGINE_BUILD)/place.def) > $(B3_FAULTS)/$$kind.log 2>&1; status=$$?; \
		[ $$status -eq 1 ] || { echo "check_floorplan.py gave $$status on the $$kind case"; exit 1; }; \
		grep -E "$$pattern" $(B3_FAULTS)/$$kind.log | cut -c1-160 || { echo "no failure line for the $$kind case"; exit 1; }; \
	done
	@python3 tests/cases/derivative_floorplan_fault.py engine_order $(B3_ENGINE_BUILD)/place.def $(B3_FAULTS)/engine_order.def
	@if $(call B3_FLOORPLAN_ENGINE,$(B3_FAULTS)/engine_order.def) > $(B3_FAULTS)/engine_order.log 2>&1; then \
		echo "check_floorplan.py passed two engine pins swapped"; exit 1; fi
	@grep -E "^FAIL  floorplan_pins: engine west edge out of release 1.0.s order: .* is clk, expected evt_valid" $(B3_FAULTS)/engine_order.log
	@sed -E 's/^( *- spare_g1_a21o0 \S+ \+ FIXED \( )[0-9]+ /\11000 /' $(B3_TOP_BUILD)/final.def > $(B3_FAULTS)/spare_edge.def
	@! cmp -s $(B3_TOP_BUILD)/final.def $(B3_FAULTS)/spare_edge.def || { echo "no spare_g1_a21o0 to move"; exit 1; }
	@if $(call b3_spares,$(B3_TOP),$(B3_FAULTS)/spare_edge.def,$(B3_TOP_BUILD)/spares.txt,$(KIT_CELL_LEF) $(SRAM_LEF) $(B3_ENGINE_VIEW_LEF)) \
		> $(B3_FAULTS)/spare_edge.log 2>&1; then echo "check_spares.py passed a spare in the die-edge keep-out"; exit 1; fi
	@grep -E '^FAIL  spare_keepouts: .*spare_g1_a21o0 at \(1\.00, .*\) in a die edge keep-out' $(B3_FAULTS)/spare_edge.log | cut -c1-160
	@if python3 scripts/check_scan.py --netlist $(B3_ENGINE_BUILD)/final.v --chains 2 --lef $(KIT_CELL_LEF) \
		> $(B3_FAULTS)/scan.log 2>&1; then echo "check_scan.py passed the spare flops"; exit 1; fi
	@grep -E "flops on no chain, such as spare_" $(B3_FAULTS)/scan.log
	@sed -E 's/^(setup WNS ss \(ns\) +).*/\1-0.100/' $(B3_TOP_BUILD)/final.summary.txt > $(B3_FAULTS)/final.summary.txt
	@if python3 scripts/check_slack.py $(B3_TOP) $(B3_FAULTS)/final.summary.txt $(B3_PENDING) > $(B3_FAULTS)/slack.log 2>&1; then \
		echo "check_slack.py passed a negative slack"; exit 1; fi
	@grep -F 'SLACK FAIL $(B3_TOP): negative slack not listed' $(B3_FAULTS)/slack.log
	@if python3 scripts/check_classes.py $(B3_ENGINE_BUILD)/classes_place.txt --target 5.0 \
		> $(B3_FAULTS)/classes.log 2>&1; then echo "check_classes.py passed a bar of 5 ns"; exit 1; fi
	@grep -E '^FAIL  .*: level_loop ' $(B3_FAULTS)/classes.log | cut -c1-160
	@sed '$$s/ [0-9]\+  / x  /' $(B3_TOP_BUILD)/classes_place.txt > $(B3_FAULTS)/classes_cut.txt
	@if python3 scripts/check_classes.py $(B3_FAULTS)/classes_cut.txt --target 0 \
		> $(B3_FAULTS)/classes_cut.log 2>&1; then echo "check_classes.py passed a line it cannot read"; exit 1; fi
	@grep -F 'line not understood' $(B3_FAULTS)/classes_cut.log | cut -c1-160
	python3 tests/cases/scan_fault.py $(B3_TOP_BUILD)/final.v $(B3_FAULTS)/final.v
	@if $(MAKE) --no-print-directory scan-shift-top CHECKS_BUILD=$(B3_FAULTS) $(CHECKS_KEEP) \
		CHECKS_ENGINE_NETLIST=$(B3_ENGINE_BUILD)/final.v CHECKS_TOP_NETLIST=$(B3_FAULTS)/final.v \
		CHECKS_ENGINE_CHAINS=$(B3_ENGINE_BUILD)/scan_chains.txt CHECKS_TOP_CHAINS=$(B3_TOP_BUILD)/scan_chains.txt \
		> $(B3_FAULTS)/scan_shift.log 2>&1; then echo "scan shift passed a broken chain"; exit 1; fi
	@grep "chains of trg_top failed" $(B3_FAULTS)/scan_shift.log
	sed '/^ *triggered *<= *4.d0;/d' $(B3_SRC)/rtl/trg_regs.v > $(B3_FAULTS)/trg_regs.v
	@! cmp -s $(B3_SRC)/rtl/trg_regs.v $(B3_FAULTS)/trg_regs.v || { echo "no reset of triggered in the third base's trg_regs.v"; exit 1; }
	python3 scripts/flag_watch.py $(B3_FLAGS) $(words $(ECO1_FLAG_BITS)) $(B3_FAULTS)/flags_rtl.sv
	@( $(call run_simulation,xcheck_tb,-I $(B3_SRC)/rtl $(filter-out %/trg_regs.v,$(B3_RTL)) $(B3_FAULTS)/trg_regs.v \
		$(B3_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp.v $(B3_SRC)/$(CHECKS_SRAM) $(B3_XCHECK_BENCH) $(B3_FAULTS)/flags_rtl.sv,,$(B3_FAULTS)/xcheck_rtl.log,xcheck:) ) \
		> /dev/null || true
	@$(call expect_line,$(B3_FAULTS)/xcheck_rtl.log,flags: FAIL)
	@$(call expect_line,$(B3_FAULTS)/xcheck_rtl.log,register 0x0018 STATUS: read 00000x00)
	@$(MAKE) --no-print-directory idle-power-faults $(B3_POWER)
	@$(MAKE) --no-print-directory flat-timing-faults-b3

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# A lane of its own: the third base takes nothing that the other lanes
# build but the SRAM views. It proves the strip patch, builds both levels
# to the routed layout and runs every own check that needs no sign-off
# parasitics.

ci-b3: ci-tools sram-views
	$(MAKE) b3-sources
	$(MAKE) equiv-patch-b3 equiv-patch-b3-faults
	$(SIGNOFF) run signoff/$(B3_ENGINE).toml $(IR_NO_LAYOUT) --only lock,design --out $(SIGNOFF_OUT)/$(B3_ENGINE).function
	$(SIGNOFF) run signoff/$(B3_TOP).toml $(IR_NO_LAYOUT) --only lock,design --out $(SIGNOFF_OUT)/$(B3_TOP).function
	$(MAKE) final-engine-b3 abstract-engine-b3 final-top-b3
	$(MAKE) early-engine-b3 early-top-b3 equiv-engine-b3 equiv-top-b3
	$(MAKE) -k check-floorplan-b3 check-scan-b3 check-slack-b3 check-spares-b3 scan-shift-b3 xcheck-b3 \
		b3-checks-faults check-macro-reset-b3 check-macro-reset-faults
	$(MAKE) flat-timing-b3
	$(MAKE) idle-power-b3
	$(MAKE) power-sources-b3
	$(MAKE) check-stamps check-stamps-faults
	$(SIGNOFF) run signoff/$(B3_ENGINE).toml --only macros,grid,routing,antenna --out $(SIGNOFF_OUT)/$(B3_ENGINE).layout
	$(SIGNOFF) run signoff/$(B3_TOP).toml --only macros,grid,routing,antenna --out $(SIGNOFF_OUT)/$(B3_TOP).layout

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The sign-off command on both levels, then the own checks, flat timing on
# its extraction, IR drop at every engine position and the figures, as the
# project's sign-off does for the other bases. When the layouts cannot be
# built, nothing of them is judged and the run fails.

signoff-b3:
	@status=0; \
	if $(MAKE) b3-sources final-engine-b3 abstract-engine-b3 final-top-b3 power-sources-b3; then \
		$(SIGNOFF) run signoff/$(B3_ENGINE).toml $(SIGNOFF_FLAGS) --out $(B3_SIGNOFF_ENGINE) || status=1; \
		$(SIGNOFF) run signoff/$(B3_TOP).toml $(SIGNOFF_FLAGS) --out $(B3_SIGNOFF_TOP) || status=1; \
		$(MAKE) own-checks-b3 check-classes-b3 || status=1; \
		$(MAKE) flat-timing-b3 FLAT_PARASITICS=signoff || status=1; \
		$(MAKE) ir-positions-b3 || status=1; \
		$(MAKE) ir-sum-b3 || status=1; \
		$(MAKE) figures-b3 || status=1; \
	else \
		echo "signoff: the third base was not built, so it is not judged"; status=1; \
	fi; \
	exit $$status
