# ============================================================================
# power.mk: idle power ratio on the final netlists
# ============================================================================

include tools/activity.mk

POWER_BUILD   ?= $(BUILD)/power
POWER_RUNS    := idle workload

# The top level under test and the folder that holds its tb/ and rtl/. The
# ECO top sets these in its own make call (flow/eco1_checks.mk).
POWER_TOP_DIR    ?= $(TOP_BUILD)
POWER_ENGINE_DIR ?= $(ENGINE_BUILD)
POWER_SOURCE     ?= .
POWER_SPARES     ?=
POWER_SDC        ?= $(TOP_SDC)

IDLE_POWER_LIMIT_PCT := 15
SRAM_POWER_MW        ?= 5

.PHONY: idle-power idle-power-faults

# ----------------------------------------------------------------------------
# Bench runs on the final netlists
# ----------------------------------------------------------------------------
# Both levels run as the router wrote them, with the kit's cell models and
# the SRAM model. The first run of each test gives the window that the bench
# reports, and the second dumps the DUT over exactly that window.

POWER_KIT_MODELS := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
POWER_NETLISTS   := $(POWER_ENGINE_DIR)/final.v $(POWER_TOP_DIR)/final.v
POWER_BENCH      := $(shell python3 -c 'import json; print(" ".join("$(POWER_SOURCE)/" + f for f in json.load(open("$(POWER_SOURCE)/tb/bench.json"))["files"] if f.startswith("tb/")))')
POWER_INCLUDES   := $(shell python3 -c 'import json; print(" ".join("-I$(POWER_SOURCE)/" + d for d in json.load(open("$(POWER_SOURCE)/tb/bench.json"))["inc"]))')
POWER_PERIOD     ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_FILES      := $(POWER_KIT_MODELS) $(POWER_NETLISTS) $(POWER_SOURCE)/tb/models/$(SRAM).v $(POWER_BENCH) $(POWER_SOURCE)/tb/power_window.sv
POWER_SIM         = $(SIM_NETLIST) $(call sim_random_start,$(TOP),1) $(POWER_INCLUDES) +period_ns=$(POWER_PERIOD)

.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/$(run).window $(POWER_BUILD)/$(run).vcd)

# The dump runs the netlists again, so its stamp holds them beside the window.
$(foreach run,$(POWER_RUNS),$(eval $(call stamp,$(POWER_BUILD)/$(run).window.stamp,$(POWER_FILES) scripts/idle_power.py,$(SIM_CMD) $(SIM_OPTIONS) $(POWER_SIM) +test=$(run))))
$(foreach run,$(POWER_RUNS),$(eval $(call stamp,$(POWER_BUILD)/$(run).vcd.stamp,$(POWER_BUILD)/$(run).window $(POWER_FILES) scripts/idle_power.py,$(SIM_CMD) $(SIM_OPTIONS) $(POWER_SIM) +test=$(run))))

$(POWER_BUILD)/%.window: $(POWER_BUILD)/%.window.stamp
	@$(call run_simulation,power_window,$(POWER_FILES),$(POWER_SIM) +test=$*,$(POWER_BUILD)/$*.window.log,BENCH PASS)
	python3 scripts/idle_power.py window $* $(POWER_BUILD)/$*.window.log > $@

$(POWER_BUILD)/%.vcd: $(POWER_BUILD)/%.vcd.stamp
	@rm -f $@ $@.part; read -r from to < $(POWER_BUILD)/$*.window; \
	$(call run_simulation,power_window,$(POWER_FILES),$(POWER_SIM) +test=$* +dump_file=$@.part +dump_from_ns=$$from +dump_to_ns=$$to,$(POWER_BUILD)/$*.dump.log,BENCH PASS)
	python3 scripts/idle_power.py trim $* $(POWER_BUILD)/$*.dump.log $(POWER_BUILD)/$*.window $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Power at the typical corner
# ----------------------------------------------------------------------------
# Flat across both levels, with each level's extracted parasitics and the
# functional mode of the top's constraints.

POWER_VIEWS := $(SRAM_LEF) $(SRAM_LIB) $(POWER_TOP_DIR)/final_tt.spef $(POWER_ENGINE_DIR)/final_tt.spef

$(foreach run,$(POWER_RUNS),$(eval $(call stamp,$(POWER_BUILD)/$(run).power.stamp,$(POWER_BUILD)/$(run).vcd $(POWER_NETLISTS) $(POWER_VIEWS) $(POWER_SDC) flow/power.tcl,$(PNR_CMD) func $(TOP))))

$(POWER_BUILD)/%.groups.json $(POWER_BUILD)/%.instances.json $(POWER_BUILD)/%.annotation.txt: $(POWER_BUILD)/%.power.stamp
	@echo "[power] $*"
	@start=$$(date +%s); \
	SIGNOFF_MODE=func POWER_OUTPUT=$(POWER_BUILD)/$* POWER_VCD=$(POWER_BUILD)/$*.vcd POWER_SCOPE=power_window/bench/dut \
	POWER_TOP=$(TOP) POWER_NETLISTS="$(POWER_NETLISTS)" POWER_LEFS=$(SRAM_LEF) POWER_LIBS=$(SRAM_LIB) \
	POWER_SDC=$(POWER_SDC) POWER_TOP_SPEF=$(POWER_TOP_DIR)/final_tt.spef \
	POWER_PARTITION_SPEF=$(POWER_ENGINE_DIR)/final_tt.spef \
	$(PNR_CMD) flow/power.tcl > $(POWER_BUILD)/$*.power.log 2>&1 \
		|| { grep -E '^(\[?ERROR|Error)' $(POWER_BUILD)/$*.power.log | tail -5; exit 1; }; \
	echo "power $* $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------

POWER_REPORTS := $(foreach run,$(POWER_RUNS),$(addprefix $(POWER_BUILD)/$(run),.window .groups.json .instances.json .annotation.txt))
POWER_REPORT   = python3 scripts/idle_power.py report \
	$(foreach netlist,$(POWER_NETLISTS),--netlist $(netlist)) --top $(TOP) \
	--liberty $(KIT_LIB_tt) --macro-liberty $(SRAM_LIB) --axi-clock axi_clk --axi-ports 's_axi_*' \
	--limit $(IDLE_POWER_LIMIT_PCT) --macro-mw $(SRAM_POWER_MW) $(foreach pattern,$(POWER_SPARES),--spares '$(pattern)')

idle-power: $(POWER_REPORTS)
	@$(POWER_REPORT) --idle $(POWER_BUILD)/idle --workload $(POWER_BUILD)/workload \
		| tee $(POWER_BUILD)/idle_power.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------
# The check must fail on copies with the idle and workload activity swapped,
# and on an activity count that lacks the pins read from the dump.

POWER_FAULTS := $(POWER_BUILD)/faults

idle-power-faults: $(POWER_REPORTS)
	@mkdir -p $(POWER_FAULTS)
	@for suffix in window groups.json instances.json annotation.txt; do \
		cp $(POWER_BUILD)/idle.$$suffix $(POWER_FAULTS)/workload.$$suffix; \
		cp $(POWER_BUILD)/workload.$$suffix $(POWER_FAULTS)/idle.$$suffix; \
		cp $(POWER_BUILD)/workload.$$suffix $(POWER_FAULTS)/uncounted.$$suffix; \
	done
	sed -i '/^vcd /d' $(POWER_FAULTS)/uncounted.annotation.txt
	@if $(POWER_REPORT) --idle $(POWER_FAULTS)/idle --workload $(POWER_FAULTS)/workload \
		> $(POWER_FAULTS)/swapped.log 2>&1; then echo "idle_power.py passed swapped activity"; exit 1; fi
	@grep "IDLE POWER FAIL: ratio" $(POWER_FAULTS)/swapped.log
	@if $(POWER_REPORT) --idle $(POWER_BUILD)/idle --workload $(POWER_FAULTS)/uncounted \
		> $(POWER_FAULTS)/uncounted.log 2>&1; then echo "idle_power.py passed a count without the dump"; exit 1; fi
	@grep "lacks the vcd" $(POWER_FAULTS)/uncounted.log
