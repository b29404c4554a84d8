# ============================================================================
# g125_checks.mk: own checks and figures of the 125 MHz speed grade
# ============================================================================

# The grade is judged with the second base's scripts in make calls that set
# the checks' own variables (CHECKS_*, FLAT_*, POWER_*), never ENGINE_BUILD
# or TOP_BUILD, so that no released stage is rebuilt into a grade folder.
# Its constraints, period and SRAM power are the grade's.

G125_CHECKS      := $(BUILD)/checks_g125
G125_SIGNOFF_TOP := $(SIGNOFF_OUT)/$(G125_TOP)
G125_LEFS_TOP    := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF) $(G125_ENGINE_VIEW_LEF)
G125_UTILIZATION_MAX := 60
G125_SRAM_MW     := 5.8

# The grade's open items stand in the one pending list of the project.
G125_PENDING     := tb/pending

# The triggered flags with the clear strobe and SEEN, as at the ECO 2 top
G125_FLAGS       := $(ECO2_FLAGS)

.PHONY: check-floorplan-g125 check-scan-g125 check-slack-g125 check-spares-g125 scan-shift-g125 xcheck-g125
.PHONY: flat-timing-g125 idle-power-g125 power-sources-g125 ir-positions-g125 ir-sum-g125 sram-nets-g125
.PHONY: own-checks-g125 g125-checks-faults figures-g125 picture-g125 flat-timing-faults-g125

# ----------------------------------------------------------------------------
# Floorplan, scan chains and slack
# ----------------------------------------------------------------------------
# Utilization by the plan's measure is held at 60% at most, spares counted.
# The top is read after its gates stage, which moves the bank clock gates
# and legalizes the cells around them, from a DEF of that stage's database.

G125_TOP_GATES_DEF := $(G125_TOP_BUILD)/gates.def

$(eval $(call stage,$(G125_TOP),gates_def,flow/write_def.tcl,$(G125_TOP_BUILD)/gates.odb,,$(G125_TOP_GATES_DEF)))

G125_FLOORPLAN_TOP = python3 scripts/check_floorplan.py --level top --def $(1) \
	$(foreach lef,$(G125_LEFS_TOP),--lef $(lef)) --engine-def $(G125_ENGINE_BUILD)/place.def \
	$(foreach file,$(wildcard flow/$(TOP)/*.tcl),--settings $(file)) --spares '$(B2_SPARES)' --utilization-max $(2)

check-floorplan-g125: $(G125_ENGINE_BUILD)/place.def $(G125_TOP_GATES_DEF)
	python3 scripts/check_floorplan.py --level engine --def $(G125_ENGINE_BUILD)/place.def \
		$(foreach lef,$(ENGINE_LEFS),--lef $(lef)) $(foreach file,$(wildcard flow/$(ENGINE)/*.tcl),--settings $(file))
	$(call G125_FLOORPLAN_TOP,$(G125_TOP_GATES_DEF),$(G125_UTILIZATION_MAX))

G125_SCAN_TOP = python3 scripts/check_scan.py --netlist $(1) --chains 8 \
	--partition $(G125_ENGINE_BUILD)/final.v --partition-chains 2 \
	$(foreach pattern,$(SYNC_FIRST),--sync-first '$(pattern)') \
	$(foreach lef,$(KIT_CELL_LEF) $(SRAM_LEF) $(G125_ENGINE_VIEW_LEF),--lef $(lef)) --exclude '$(B2_SPARES)'

check-scan-g125: $(G125_ENGINE_BUILD)/final.v $(G125_TOP_BUILD)/final.v
	python3 scripts/check_scan.py --netlist $(G125_ENGINE_BUILD)/final.v --chains 2 --lef $(KIT_CELL_LEF) \
		--exclude '$(B2_SPARES)' --report $(G125_ENGINE_BUILD)/scan_chains.txt
	$(call G125_SCAN_TOP,$(G125_TOP_BUILD)/final.v) --report $(G125_TOP_BUILD)/scan_chains.txt

check-slack-g125: $(G125_ENGINE_FINAL) $(G125_TOP_FINAL)
	python3 scripts/check_slack.py $(G125_ENGINE) $(G125_ENGINE_BUILD)/final.summary.txt $(G125_PENDING)
	python3 scripts/check_slack.py $(G125_TOP) $(G125_TOP_BUILD)/final.summary.txt $(G125_PENDING)

# ----------------------------------------------------------------------------
# Spare check
# ----------------------------------------------------------------------------
# Release 1.2's plan at both levels, none used

check-spares-g125: $(G125_ENGINE_FINAL) $(G125_TOP_FINAL)
	$(call CHECK_SPARES,$(G125_ENGINE_BUILD)/final.def,$(G125_ENGINE_BUILD)/spares.txt,flow/$(G125_ENGINE)/spares_used.txt,$(KIT_CELL_LEF))
	$(call CHECK_SPARES,$(G125_TOP_BUILD)/final.def,$(G125_TOP_BUILD)/spares.txt,flow/$(G125_TOP)/spares_used.txt,$(KIT_CELL_LEF) $(SRAM_LEF) $(G125_ENGINE_VIEW_LEF)) \
		--regfile u_regs. --regfile-groups 4

# ----------------------------------------------------------------------------
# Scan shift and reset X check
# ----------------------------------------------------------------------------
# The reset check runs the released bench, register reads included, on the
# grade's RTL and on both routed netlists, with the triggered flags, the
# clear strobe and SEEN watched.

G125_XCHECK_BENCH := $(G125_SRC)/tb/xcheck_tb.sv
G125_XCHECK_RTL    = -I $(G125_SRC)/rtl $(G125_RTL) $(G125_SRC)/tb/models/sky130_fd_sc_hd__sdlclkp.v $(G125_SRC)/$(CHECKS_SRAM)
G125_XCHECK_GATES  = -I $(G125_SRC)/rtl $(CHECKS_CELLS) $(G125_ENGINE_BUILD)/final.v $(G125_TOP_BUILD)/final.v $(G125_SRC)/$(CHECKS_SRAM)

scan-shift-g125: $(G125_ENGINE_BUILD)/final.v $(G125_TOP_BUILD)/final.v
	@$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(G125_CHECKS) $(CHECKS_KEEP) \
		CHECKS_ENGINE_NETLIST=$(G125_ENGINE_BUILD)/final.v CHECKS_TOP_NETLIST=$(G125_TOP_BUILD)/final.v \
		CHECKS_ENGINE_CHAINS=$(G125_ENGINE_BUILD)/scan_chains.txt CHECKS_TOP_CHAINS=$(G125_TOP_BUILD)/scan_chains.txt

xcheck-g125: $(G125_DESIGN) $(G125_ENGINE_BUILD)/final.v $(G125_TOP_BUILD)/final.v
	@mkdir -p $(G125_CHECKS)
	@$(call run_simulation,xcheck_tb,$(CHECKS_CELLS) $(G125_ENGINE_BUILD)/final.v $(G125_XCHECK_BENCH),$(SIM_NETLIST) -DXCHECK_ENGINE,$(G125_CHECKS)/xcheck_engine_netlist.log,xcheck: PASS)
	python3 scripts/flag_watch.py $(G125_FLAGS) $(words $(ECO1_FLAG_BITS)) $(G125_CHECKS)/flags_rtl.sv
	@$(call run_simulation,xcheck_tb,$(G125_XCHECK_RTL) $(G125_XCHECK_BENCH) $(G125_CHECKS)/flags_rtl.sv,,$(G125_CHECKS)/xcheck_top_rtl.log,xcheck: PASS)
	@$(call expect_line,$(G125_CHECKS)/xcheck_top_rtl.log,flags: PASS)
	python3 scripts/flag_watch.py $(G125_FLAGS) $(words $(ECO1_FLAG_BITS)) $(G125_CHECKS)/flags_netlist.sv --netlist $(G125_TOP_BUILD)/final.v
	@$(call run_simulation,xcheck_tb,$(G125_XCHECK_GATES) $(G125_XCHECK_BENCH) $(G125_CHECKS)/flags_netlist.sv,$(SIM_NETLIST),$(G125_CHECKS)/xcheck_top_netlist.log,xcheck: PASS)
	@$(call expect_line,$(G125_CHECKS)/xcheck_top_netlist.log,flags: PASS)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both grade levels flat at 8.000 ns, the budgets from the grade's engine
# constraints (4.8 ns) at all four positions and in the trigger group. The
# runs on the router's and on the sign-off command's parasitics have pending
# keys of their own.

G125_FLAT_KEY = $(G125_TOP)_flat_timing$(if $(filter signoff,$(FLAT_PARASITICS)),_signoff)

G125_FLAT := FLAT_NAME=flat_g125 FLAT_TOP_DIR=$(G125_TOP_BUILD) FLAT_TOP_LEVEL=$(G125_TOP) \
             FLAT_ENGINE_DIR=$(G125_ENGINE_BUILD) FLAT_ENGINE_LEVEL=$(G125_ENGINE) \
             FLAT_TOP_SDC=$(G125_TOP_SDC) FLAT_ENGINE_SDC=$(G125_ENGINE_SDC) \
             FLAT_PENDING=$(G125_PENDING) FLAT_PENDING_KEY=$(G125_FLAT_KEY) FLAT_NEW_SINKS='$(ECO1_NEW_SINKS)' \
             FLAT_TRIGGER_ENDPOINTS='$(ECO1_STATUS_BITS)' FLAT_SPARES='$(B2_SPARES)'

flat-timing-g125: $(G125_ENGINE_FINAL) $(G125_TOP_FINAL)
	@$(MAKE) --no-print-directory flat-timing $(G125_FLAT)

# The grade has the triggered flags of ECO 1 as clk sinks and the trigger
# paths to STATUS, so the named-register case takes a register that is not
# in the design and one that no trigger reaches.
flat-timing-faults-g125: $(G125_ENGINE_FINAL) $(G125_TOP_FINAL)
	@$(MAKE) --no-print-directory flat-timing-faults $(G125_FLAT) \
		FLAT_NAMES_SINK='u_regs.triggered[4]' FLAT_NAMES_ENDPOINT='u_capture.sample[0]'

# ----------------------------------------------------------------------------
# Clock sinks by branch
# ----------------------------------------------------------------------------
# Every clk sink of the flat design with its branch (clock gate or engine),
# on the router's extraction and on the sign-off command's from its last run
# of both grade levels, at ss. make clock-sinks-g125 prints the table.

.PHONY: clock-sinks-g125
G125_SINKS     := $(BUILD)/clock_sinks_g125
G125_SINK_SPEF_router  = $(G125_TOP_BUILD)/final_ss.spef $(G125_ENGINE_BUILD)/final_ss.spef
G125_SINK_SPEF_signoff = $(BUILD)/signoff/$(G125_TOP)/parasitics/ss_100C_1v60.spef \
                         $(BUILD)/signoff/$(G125_ENGINE)/parasitics/ss_100C_1v60.spef

# The stamps sit beside the folders, which each session empties first.
define g125_sinks
$(call stamp,$(G125_SINKS)/$(1).stamp,flow/$(G125_TOP)/clock_sinks.tcl $(G125_TOP_SDC) $(G125_TOP_BUILD)/final.v \
	$(G125_ENGINE_BUILD)/final.v $(G125_SINK_SPEF_$(1)) $(SRAM_LIB) $(SRAM_LEF),$(FLAT_TIMING_CMD) ss)

$(G125_SINKS)/$(1)/sinks.txt: $(G125_SINKS)/$(1).stamp
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@FLAT_CORNER=ss FLAT_OUTPUT=$$(@D) FLAT_SDC=$(G125_TOP_SDC) \
	FLAT_TOP_NETLIST=$(G125_TOP_BUILD)/final.v FLAT_ENGINE_NETLIST=$(G125_ENGINE_BUILD)/final.v \
	FLAT_TOP_SPEF=$(word 1,$(G125_SINK_SPEF_$(1))) FLAT_ENGINE_SPEF=$(word 2,$(G125_SINK_SPEF_$(1))) \
	FLAT_SRAM_LEF=$(SRAM_LEF) FLAT_SRAM_LIB=$(SRAM_LIB) \
	$(FLAT_TIMING_CMD) -log $$(@D)/session.log flow/$(G125_TOP)/clock_sinks.tcl > /dev/null 2>&1 \
		|| { tail -3 $$(@D)/session.log; echo "clock sinks: $(1) session failed"; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "clock sinks: $(1) wrote no sink"; exit 1; }
endef

$(foreach extraction,router signoff,$(eval $(call g125_sinks,$(extraction))))

clock-sinks-g125: $(G125_SINKS)/router/sinks.txt $(G125_SINKS)/signoff/sinks.txt
	@python3 scripts/clock_sinks.py $^ | tee $(G125_SINKS)/table.txt

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

G125_POWER := POWER_BUILD=$(BUILD)/power_g125 POWER_TOP_DIR=$(G125_TOP_BUILD) \
              POWER_ENGINE_DIR=$(G125_ENGINE_BUILD) POWER_SOURCE=$(G125_SRC) POWER_SPARES='$(B2_SPARES)' \
              POWER_PERIOD=$(G125_PERIOD) POWER_SDC=$(G125_TOP_SDC) SRAM_POWER_MW=$(G125_SRAM_MW)

idle-power-g125: $(G125_DESIGN) $(G125_ENGINE_FINAL) $(G125_TOP_FINAL)
	@$(MAKE) --no-print-directory idle-power $(G125_POWER)

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------
# Fed as the second base: the top at both ends of every met5 strap at the
# die edge, the partition where the top's straps via down to it.

G125_IR_SOURCES   := $(G125_TOP_BUILD)/power_sources.toml
G125_IR_ENGINE    := $(G125_ENGINE_BUILD)/power_sources.toml
G125_IR_POSITIONS := $(G125_ENGINE_BUILD)/power_sources

$(eval $(call ir_sources_top,$(G125_TOP_BUILD)/final.def,$(G125_IR_SOURCES)))
$(eval $(call ir_sources_engine,$(G125_ENGINE_BUILD)/final.def,$(G125_TOP_BUILD)/final.def,$(G125_IR_ENGINE),$(G125_IR_POSITIONS)))

power-sources-g125: $(G125_IR_SOURCES) $(G125_IR_ENGINE)

ir-positions-g125: $(G125_IR_ENGINE)
	@status=0; for position in $(IR_ENGINE_POSITIONS); do \
		$(SIGNOFF) run signoff/$(G125_ENGINE).toml --only ir -j $(THREADS) -D power_sources=$(G125_IR_POSITIONS)/$$position.toml \
			--out $(SIGNOFF_OUT)/engine_ir_g125.$$position || status=1; \
	done; exit $$status

ir-sum-g125:
	@$(call ir_sum,$(G125_SIGNOFF_TOP),$(SIGNOFF_OUT)/engine_ir_g125,$(BUILD)/ir_sum_g125.txt)

# ----------------------------------------------------------------------------
# SRAM read-data loads
# ----------------------------------------------------------------------------
# The read-data nets of the routed top with their wires and extracted
# capacitance at ss

$(eval $(call stage,$(G125_TOP),final_sram_nets,flow/$(TOP)/report_sram_nets.tcl,$(G125_TOP_FINAL),$(G125_TOP_SETTINGS) $(G125_TOP_BUILD)/final_ss.spef,$(G125_TOP_BUILD)/final_sram_nets.txt,$(G125_TOP_ENV) CORNERS=ss STAGE_SPEF=$(G125_TOP_BUILD)/final_ss.spef))

sram-nets-g125: $(G125_TOP_BUILD)/final_sram_nets.txt
	@tail -7 $<

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

picture-g125: $(G125_TOP_BUILD)/final.def
	PICTURE_LEFS="$(G125_LEFS_TOP)" PICTURE_DEF=$< PICTURE_PNG=$(G125_TOP_BUILD)/final.png PICTURE_RESOLUTION=2 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/$(TOP)/picture.tcl \
		> $(G125_TOP_BUILD)/picture.log 2>&1 || { tail -20 $(G125_TOP_BUILD)/picture.log; exit 1; }
	convert $(G125_TOP_BUILD)/final.png -resize 1000x -colors 64 runs/$(G125_TOP)_layout.png

# ----------------------------------------------------------------------------
# Figures beside the second base and ECO 2
# ----------------------------------------------------------------------------

figures-g125:
	@python3 scripts/eco1_figures.py --build $(BUILD) --column "ECO 2" $(ECO2) flat_eco2 power_eco2 ir_sum_eco2.txt \
		--column "125 MHz" $(G125_TOP) flat_g125 power_g125 ir_sum_g125.txt | tee $(BUILD)/figures_g125.rst; \
	exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------

own-checks-g125:
	@status=0; \
	$(MAKE) -k check-floorplan-g125 check-scan-g125 check-slack-g125 check-spares-g125 scan-shift-g125 xcheck-g125 \
		sram-nets-g125 || status=1; \
	$(MAKE) flat-timing-g125 || status=1; \
	$(MAKE) idle-power-g125 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------
# The floorplan check must fail the grade's top against a bound below its
# utilization and with the table clock gate moved into an SRAM keep-out,
# the class check a bar above every class and a table cut short, and flat
# timing the damaged cases of release 1.0 on the grade's layouts.

g125-checks-faults: $(G125_ENGINE_BUILD)/place.def $(G125_TOP_GATES_DEF) \
		$(G125_ENGINE_BUILD)/classes_place.txt $(G125_TOP_BUILD)/classes_place.txt
	@mkdir -p $(G125_CHECKS)/faults
	@if python3 scripts/check_classes.py $(G125_ENGINE_BUILD)/classes_place.txt --target 5.0 \
		> $(G125_CHECKS)/faults/classes.log 2>&1; then echo "check_classes.py passed a bar of 5 ns"; exit 1; fi
	@grep -E '^FAIL  .*: level_loop ' $(G125_CHECKS)/faults/classes.log
	@sed '$$s/ [0-9]\+  / x  /' $(G125_TOP_BUILD)/classes_place.txt > $(G125_CHECKS)/faults/classes_cut.txt
	@if python3 scripts/check_classes.py $(G125_CHECKS)/faults/classes_cut.txt --target 0 \
		> $(G125_CHECKS)/faults/classes_cut.log 2>&1; then echo "check_classes.py passed a line it cannot read"; exit 1; fi
	@grep -F 'line not understood' $(G125_CHECKS)/faults/classes_cut.log
	@if $(call G125_FLOORPLAN_TOP,$(G125_TOP_GATES_DEF),50) > $(G125_CHECKS)/faults/utilization.log 2>&1; then \
		echo "check_floorplan.py passed a utilization over 50%"; exit 1; fi
	@grep -E '^FAIL  floorplan_utilization: utilization [0-9.]+% against at most 50' $(G125_CHECKS)/faults/utilization.log
	python3 tests/cases/gate_keepout_fault.py $(G125_TOP_GATES_DEF) $(G125_CHECKS)/faults/gates.def u_gate_table.drive4.u_cell
	@if $(call G125_FLOORPLAN_TOP,$(G125_CHECKS)/faults/gates.def,$(G125_UTILIZATION_MAX)) > $(G125_CHECKS)/faults/keepout.log 2>&1; then \
		echo "check_floorplan.py passed a clock gate inside a macro keep-out"; exit 1; fi
	@grep -E '^FAIL  floorplan_keepout: .*u_gate_table.drive4.u_cell' $(G125_CHECKS)/faults/keepout.log
	@$(MAKE) --no-print-directory flat-timing-faults-g125
