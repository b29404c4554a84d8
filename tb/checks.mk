# ============================================================================
# checks.mk: scan shift and reset X simulations
# ============================================================================

CHECKS_BUILD          := $(BUILD)/checks
CHECKS_CELLS          := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
CHECKS_SRAM           := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
CHECKS_GATE           := tb/models/sky130_fd_sc_hd__sdlclkp.v

# Netlists and RTL under test, replaceable from the command line. The
# netlists are the routed ones that the hand-off copies, because the clock
# tree, routing and ECO stages still change cells after placement.
CHECKS_ENGINE_NETLIST ?= $(ENGINE_BUILD)/final.v
CHECKS_TOP_NETLIST    ?= $(TOP_BUILD)/final.v
CHECKS_ENGINE_CHAINS  ?= $(BUILD)/trg_engine/scan_chains.txt
CHECKS_TOP_CHAINS     ?= $(BUILD)/trg_top/scan_chains.txt
CHECKS_ENGINE_RTL     ?= $(ENGINE_RTL)
CHECKS_TOP_RTL        ?= $(TOP_RTL)

# -DXCHECK_OUTPUTS_ONLY leaves the register reads out of the top's reset check
CHECKS_XCHECK_TOP     ?=

# The release 1.0 netlists that the targets below depend on. A call that
# checks other netlists passes CHECKS_KEEP, so that it rebuilds no 1.0 stage.
CHECKS_FINAL_ENGINE   := $(ENGINE_BUILD)/final.v
CHECKS_FINAL_TOP      := $(TOP_BUILD)/final.v
CHECKS_KEEP           := -o $(CHECKS_FINAL_ENGINE) -o $(CHECKS_FINAL_TOP)

.PHONY: scan-shift scan-shift-engine scan-shift-top
.PHONY: xcheck xcheck-rtl xcheck-netlist checks-faults

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Every chain is flushed in shift mode and must return its pattern after
# exactly the number of flops that the stitch reports for it. The top runs
# with the four engines as their own stitched netlist.

scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine: $(CHECKS_FINAL_ENGINE)
	@lengths=$$(python3 scripts/scan_lengths.py $(CHECKS_ENGINE_CHAINS) --chains 2) || exit 1; \
	$(call run_simulation,scan_shift_tb,$(CHECKS_CELLS) $(CHECKS_ENGINE_NETLIST) tb/scan_shift_tb.sv,$(SIM_NETLIST) $$lengths,$(CHECKS_BUILD)/scan_shift_engine.log,scan shift: PASS)

scan-shift-top: $(CHECKS_FINAL_ENGINE) $(CHECKS_FINAL_TOP)
	@lengths=$$(python3 scripts/scan_lengths.py $(CHECKS_TOP_CHAINS) --chains 8 --partition $(CHECKS_ENGINE_CHAINS)) || exit 1; \
	$(call run_simulation,scan_shift_tb,$(CHECKS_CELLS) $(CHECKS_ENGINE_NETLIST) $(CHECKS_TOP_NETLIST) $(CHECKS_SRAM) tb/scan_shift_tb.sv,$(SIM_NETLIST) -DSCAN_TOP $$lengths,$(CHECKS_BUILD)/scan_shift_top.log,scan shift: PASS)

# ----------------------------------------------------------------------------
# Reset X check
# ----------------------------------------------------------------------------
# The design starts from X with both resets asserted for their minimum
# lengths. No output of the top (scan_out aside) and no control output of the
# engine may be X or Z from the end of the rst_n minimum length on. After both
# resets the top's bench reads every register word but the word tables, and
# each must hold its reset value with no X bit, in RTL and netlist alike.

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@$(call run_simulation,xcheck_tb,-I $(RTL_INCLUDE) $(CHECKS_ENGINE_RTL) tb/xcheck_tb.sv,-DXCHECK_ENGINE,$(CHECKS_BUILD)/xcheck_engine_rtl.log,xcheck: PASS)
	@$(call run_simulation,xcheck_tb,-I $(RTL_INCLUDE) $(CHECKS_TOP_RTL) $(CHECKS_GATE) $(CHECKS_SRAM) tb/xcheck_tb.sv,$(CHECKS_XCHECK_TOP),$(CHECKS_BUILD)/xcheck_top_rtl.log,xcheck: PASS)

xcheck-netlist: $(CHECKS_FINAL_ENGINE) $(CHECKS_FINAL_TOP)
	@$(call run_simulation,xcheck_tb,$(CHECKS_CELLS) $(CHECKS_ENGINE_NETLIST) tb/xcheck_tb.sv,$(SIM_NETLIST) -DXCHECK_ENGINE,$(CHECKS_BUILD)/xcheck_engine_netlist.log,xcheck: PASS)
	@$(call run_simulation,xcheck_tb,$(CHECKS_CELLS) $(CHECKS_ENGINE_NETLIST) $(CHECKS_TOP_NETLIST) $(CHECKS_SRAM) -I $(RTL_INCLUDE) tb/xcheck_tb.sv,$(SIM_NETLIST) $(CHECKS_XCHECK_TOP),$(CHECKS_BUILD)/xcheck_top_netlist.log,xcheck: PASS)

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------
# Each check must fail on a damaged copy: a top and a partition netlist,
# each with one scan data input tied low, and RTL copies that leave
# trig_strobe or eng_rvalid out of their reset. The register reads must fail
# on a copy without the reset of one LOW register of a range recognizer,
# which the output check alone passes.

CHECKS_FAULTS := $(CHECKS_BUILD)/faults

checks-faults: $(CHECKS_FINAL_ENGINE) $(CHECKS_FINAL_TOP)
	@mkdir -p $(CHECKS_FAULTS)
	python3 tests/cases/scan_fault.py $(CHECKS_TOP_NETLIST) $(CHECKS_FAULTS)/trg_top.v
	@if $(MAKE) --no-print-directory scan-shift-top CHECKS_TOP_NETLIST=$(CHECKS_FAULTS)/trg_top.v \
		CHECKS_BUILD=$(CHECKS_FAULTS) $(CHECKS_KEEP) > $(CHECKS_FAULTS)/scan_shift.log 2>&1; then \
		echo "scan shift passed a broken chain"; exit 1; fi
	@grep "chains of trg_top failed" $(CHECKS_FAULTS)/scan_shift.log
	python3 tests/cases/scan_fault.py $(CHECKS_ENGINE_NETLIST) $(CHECKS_FAULTS)/trg_engine_final.v
	@if $(MAKE) --no-print-directory scan-shift-engine CHECKS_ENGINE_NETLIST=$(CHECKS_FAULTS)/trg_engine_final.v \
		CHECKS_BUILD=$(CHECKS_FAULTS) $(CHECKS_KEEP) > $(CHECKS_FAULTS)/scan_shift_partition.log 2>&1; then \
		echo "scan shift passed a broken chain in the partition"; exit 1; fi
	@grep "chains of trg_engine failed" $(CHECKS_FAULTS)/scan_shift_partition.log
	sed '/^ *trig_strobe *<= *1.b0;/d' rtl/trg_report.v > $(CHECKS_FAULTS)/trg_report.v
	@! cmp -s rtl/trg_report.v $(CHECKS_FAULTS)/trg_report.v || { echo "no trig_strobe reset found in rtl/trg_report.v"; exit 1; }
	@if $(MAKE) --no-print-directory xcheck-rtl CHECKS_BUILD=$(CHECKS_FAULTS) \
		CHECKS_TOP_RTL="$(filter-out rtl/trg_report.v,$(TOP_RTL)) $(CHECKS_FAULTS)/trg_report.v" > $(CHECKS_FAULTS)/xcheck_top.log 2>&1; then \
		echo "xcheck passed a missing trig_strobe reset"; exit 1; fi
	@grep "outputs of trg_top were unknown" $(CHECKS_FAULTS)/xcheck_top.log
	sed '/^ *eng_rvalid *<= *1.b0;/d' rtl/trg_engine.v > $(CHECKS_FAULTS)/trg_engine.v
	@! cmp -s rtl/trg_engine.v $(CHECKS_FAULTS)/trg_engine.v || { echo "no eng_rvalid reset found in rtl/trg_engine.v"; exit 1; }
	@if $(MAKE) --no-print-directory xcheck-rtl CHECKS_BUILD=$(CHECKS_FAULTS) \
		CHECKS_ENGINE_RTL="$(filter-out rtl/trg_engine.v,$(ENGINE_RTL)) $(CHECKS_FAULTS)/trg_engine.v" > $(CHECKS_FAULTS)/xcheck_engine.log 2>&1; then \
		echo "xcheck passed a missing eng_rvalid reset"; exit 1; fi
	@grep "outputs of trg_engine were unknown" $(CHECKS_FAULTS)/xcheck_engine.log
	@rm -f $(CHECKS_FAULTS)/trg_range.v
	patch -s -r - -o - rtl/trg_range.v < tests/cases/range_low_no_reset.patch > $(CHECKS_FAULTS)/trg_range.v
	@! cmp -s rtl/trg_range.v $(CHECKS_FAULTS)/trg_range.v || { echo "range_low_no_reset.patch left rtl/trg_range.v as it is"; exit 1; }
	@$(MAKE) --no-print-directory xcheck-rtl CHECKS_BUILD=$(CHECKS_FAULTS) CHECKS_XCHECK_TOP=-DXCHECK_OUTPUTS_ONLY \
		CHECKS_TOP_RTL="$(filter-out rtl/trg_range.v,$(TOP_RTL)) $(CHECKS_FAULTS)/trg_range.v" > $(CHECKS_FAULTS)/xcheck_range_outputs.log 2>&1 \
		|| { cat $(CHECKS_FAULTS)/xcheck_range_outputs.log; echo "the output check alone failed on a missing LOW reset"; exit 1; }
	@if $(MAKE) --no-print-directory xcheck-rtl CHECKS_BUILD=$(CHECKS_FAULTS) \
		CHECKS_TOP_RTL="$(filter-out rtl/trg_range.v,$(TOP_RTL)) $(CHECKS_FAULTS)/trg_range.v" > $(CHECKS_FAULTS)/xcheck_range.log 2>&1; then \
		echo "xcheck passed a missing LOW reset"; exit 1; fi
	@grep "registers of trg_top differ from their reset values" $(CHECKS_FAULTS)/xcheck_range.log
	@grep "register 0x0154 range 5 LOW: read xxxxxxxx" $(CHECKS_FAULTS)/xcheck_range.log
