# ============================================================================
# flat.mk: flat timing of both levels with extracted parasitics
# ============================================================================

.PHONY: flat-timing flat-timing-faults

# The sessions read the router's extraction of both levels. With
# FLAT_PARASITICS=signoff they read the sign-off command's, from its last
# whole run of each level, which comes out slower on the top's long clock
# trunks (runs/clock_figures.rst).
FLAT_PARASITICS ?= router
FLAT_CORNER_ss  := ss_100C_1v60
FLAT_CORNER_tt  := tt_025C_1v80
FLAT_CORNER_ff  := ff_n40C_1v95

# Top level under test, sign-off level of its parasitics, results folder.
# The ECO top sets these in a make call of its own and leaves TOP_BUILD
# alone, so that no 1.0 stage is rebuilt into the ECO folder.
FLAT_TOP_DIR     ?= $(TOP_BUILD)
FLAT_TOP_LEVEL   ?= $(TOP)
FLAT_TOP_SDC     ?= $(TOP_SDC)
FLAT_NAME        ?= flat
FLAT_PENDING_KEY ?= flat_timing

# Partition under test and its sign-off level, and the spare flops that
# stay out of the sink groups (the second base sets these). An ECO level
# names its list of used spares, which are timed as registers.
FLAT_ENGINE_DIR   ?= $(ENGINE_BUILD)
FLAT_ENGINE_LEVEL ?= $(ENGINE)
FLAT_ENGINE_SDC   ?= $(ENGINE_SDC)
FLAT_SPARES       ?=
FLAT_SPARES_USED  ?=

ifeq ($(FLAT_PARASITICS),signoff)
FLAT_DIR         := $(BUILD)/$(FLAT_NAME)_signoff
flat_top_spef     = $(BUILD)/signoff/$(FLAT_TOP_LEVEL)/parasitics/$(FLAT_CORNER_$(1)).spef
flat_engine_spef  = $(BUILD)/signoff/$(FLAT_ENGINE_LEVEL)/parasitics/$(FLAT_CORNER_$(1)).spef
else
FLAT_DIR         := $(BUILD)/$(FLAT_NAME)
flat_top_spef     = $(FLAT_TOP_DIR)/final_$(1).spef
flat_engine_spef  = $(FLAT_ENGINE_DIR)/final_$(1).spef
endif

FLAT_MODES    := func scan
FLAT_CORNERS  := ss tt ff
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_RESULTS  := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/result.txt)
FLAT_PENDING  := signoff/pending

# Clock tree across both levels, every sink of the flat design
FLAT_INSERTION_MAX     := 6.8
FLAT_SKEW_MAX          := 0.8
FLAT_CLOCK_SLEW_MAX    := 0.150
FLAT_CLOCK_SLEW_CORNER := tt

# Registers that must be top clk sinks, and registers that the trigger
# group must reach (ENGINE:REGISTER, or REGISTER from every engine), none
# at release 1.0
FLAT_NEW_SINKS         ?=
FLAT_TRIGGER_ENDPOINTS ?=

FLAT_LEVELS  := $(FLAT_ENGINE_DIR)/final.v $(FLAT_TOP_DIR)/final.v \
                $(foreach corner,$(FLAT_CORNERS),$(call flat_engine_spef,$(corner)) $(call flat_top_spef,$(corner)))
FLAT_SCRIPTS := flow/flat_timing.tcl flow/$(TOP)/settings.tcl $(FLAT_TOP_SDC) $(FLAT_ENGINE_SDC) $(SRAM_LIB) $(SRAM_LEF) $(FLAT_SPARES_USED)

$(eval $(call stamp,$(FLAT_DIR)/flat.stamp,$(FLAT_LEVELS) $(FLAT_SCRIPTS),$(FLAT_TIMING_CMD) $(KIT_VIEWS) $(FLAT_INSERTION_MAX) $(FLAT_SKEW_MAX) $(FLAT_CLOCK_SLEW_MAX) $(FLAT_CLOCK_SLEW_CORNER) $(FLAT_NEW_SINKS) $(FLAT_TRIGGER_ENDPOINTS) $(FLAT_SPARES)))

# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------
# $(call flat_session,MODE,CORNER,SDC,OUTPUT_DIR,SETTINGS)
# A session that stops, or leaves no result, fails. SETTINGS are NAME=VALUE
# words that replace the ones above them, for the damaged cases.

define flat_session
rm -rf $(4) && mkdir -p $(4) && start=$$(date +%s); \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_OUTPUT=$(4) \
FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/final.v FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_DIR)/final.v FLAT_ENGINE_SPEF=$(call flat_engine_spef,$(2)) \
FLAT_SRAM_LEF=$(SRAM_LEF) FLAT_SRAM_LIB=$(SRAM_LIB) \
FLAT_INSERTION_MAX=$(FLAT_INSERTION_MAX) FLAT_SKEW_MAX=$(FLAT_SKEW_MAX) \
FLAT_CLOCK_SLEW_MAX=$(FLAT_CLOCK_SLEW_MAX) FLAT_CLOCK_SLEW_CORNER=$(FLAT_CLOCK_SLEW_CORNER) \
FLAT_NEW_SINKS='$(FLAT_NEW_SINKS)' FLAT_TRIGGER_ENDPOINTS='$(FLAT_TRIGGER_ENDPOINTS)' FLAT_SPARES='$(FLAT_SPARES)' \
FLAT_SPARES_USED='$(FLAT_SPARES_USED)' FLAT_ENGINE_SDC=$(FLAT_ENGINE_SDC) $(5) \
$(FLAT_TIMING_CMD) -log $(4)/session.log flow/flat_timing.tcl > /dev/null 2>&1; \
status=$$?; \
echo "$(1) $(2): $$(( $$(date +%s) - start )) s, exit $$status" > $(4)/time.txt; \
if [ $$status -ne 0 ] || [ ! -s $(4)/result.txt ]; then \
	grep -E '^(\[?ERROR|Error)' $(4)/session.log | tail -5; \
	echo "flat timing: $(1) $(2) did not finish, log $(4)/session.log"; \
	rm -f $(4)/result.txt; exit 1; \
fi
endef

$(FLAT_DIR)/%/result.txt: $(FLAT_DIR)/flat.stamp
	@echo "[flat] $*"
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_TOP_SDC),$(FLAT_DIR)/$*)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# $(call flat_report,DIR,SESSIONS)
# Writes DIR/report.txt from the sessions' results and sections. It exits 1
# when a check failed, and 2 when a result holds a line that it does not
# expect.

define flat_report
report=$(1)/report.txt; failed=0; \
{ \
	echo "Flat timing of $(TOP) with its $(ENGINE) instances as routed netlists"; \
	echo ""; \
	echo "Netlists:   $(FLAT_TOP_DIR)/final.v, $(FLAT_ENGINE_DIR)/final.v"; \
	echo "Parasitics: $(call flat_top_spef,CORNER), $(call flat_engine_spef,CORNER) for each engine"; \
	echo "            ($(FLAT_PARASITICS)'s extraction; ss with the maximum RC rules, tt nominal, ff minimum)"; \
	echo "Paths:      $(1)/MODE_CORNER/paths.rpt"; \
	echo "Limits:     clock insertion $(FLAT_INSERTION_MAX) ns, skew $(FLAT_SKEW_MAX) ns, slack 0 ns,"; \
	echo "            clock-pin slew $(FLAT_CLOCK_SLEW_MAX) ns at $(FLAT_CLOCK_SLEW_CORNER)"; \
	echo ""; \
	printf '%-6s %-6s %10s %10s %10s %10s %10s %10s  %s\n' Mode Corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" insertion skew Result; \
} > $$report; \
for session in $(2); do \
	awk '$$1 == "row" && NF == 10 { printf "%-6s %-6s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f  %s\n", $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10; rows++; next } \
	     $$1 == "group" && NF == 13 { next } $$1 == "slew" && NF == 5 { next } $$1 == "fail" { next } { exit 2 } \
	     END { if (rows != 1) exit 2 }' $(1)/$$session/result.txt >> $$report \
		|| { echo "flat timing: $(1)/$$session/result.txt not understood"; exit 2; }; \
done; \
{ echo ""; printf '%-6s %-6s %14s  %s\n' Mode Corner "clock slew ns" "worst clock pin"; } >> $$report; \
for session in $(2); do \
	awk '$$1 == "slew" { printf "%-6s %-6s %14.4f  %s\n", $$2, $$3, $$4, $$5; rows++ } END { if (rows != 1) exit 2 }' \
		$(1)/$$session/result.txt >> $$report || { echo "flat timing: no slew line in $(1)/$$session/result.txt"; exit 2; }; \
done; \
{ echo ""; echo "Failed checks"; } >> $$report; \
for session in $(2); do \
	if grep -q '^fail ' $(1)/$$session/result.txt; then \
		grep '^fail ' $(1)/$$session/result.txt | sed 's/^fail /  /' >> $$report; failed=1; \
	fi; \
	grep -q '^row .* FAIL$$' $(1)/$$session/result.txt && failed=1; \
done; \
[ $$failed -eq 1 ] || echo "  none" >> $$report; \
for session in $(2); do \
	{ echo ""; echo "----------------------------------------------------------------------------"; \
	  cat $(1)/$$session/section.txt $(1)/$$session/time.txt; } >> $$report; \
done; \
sed -n '1,/^----/p' $$report | sed '$$d'; \
[ $$failed -eq 0 ]
endef

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# A failure passes as open while signoff/pending lists flat_timing. A row
# that no longer covers a failure fails as stale. The budget table takes the
# late figure at ss and the early one at ff.

FLAT_TABLE := $(FLAT_DIR)/budgets.rst

flat-timing: $(FLAT_RESULTS)
	@listed=0; grep -qE '^$(FLAT_PENDING_KEY)([[:space:]]|$$)' $(FLAT_PENDING) 2> /dev/null && listed=1; \
	( $(call flat_report,$(FLAT_DIR),$(FLAT_SESSIONS)) ); status=$$?; \
	if python3 scripts/budget_table.py $(FLAT_DIR) > $(FLAT_TABLE); then \
		echo ""; echo "Port budgets by interface group, late at ss / early at ff (ns), $(FLAT_TABLE)"; \
		echo ""; cat $(FLAT_TABLE); echo ""; \
	else status=2; fi; \
	if [ $$status -eq 0 ] && [ $$listed -eq 0 ]; then verdict=PASS; \
	elif [ $$status -eq 0 ]; then verdict="FAIL, $(FLAT_PENDING) lists $(FLAT_PENDING_KEY), which passes"; \
	elif [ $$status -eq 1 ] && [ $$listed -eq 1 ]; then verdict="OPEN, listed in $(FLAT_PENDING)"; \
	else verdict=FAIL; fi; \
	echo "flat timing: $$verdict" | tee -a $(FLAT_DIR)/report.txt; \
	case "$$verdict" in PASS|OPEN*) exit 0 ;; *) exit 1 ;; esac

# ----------------------------------------------------------------------------
# Damaged inputs
# ----------------------------------------------------------------------------
# Flat timing must fail on a core clock cut to 7 ns, and on a root clock
# buffer of one engine given a delay of 1.5 ns. The budget table must fail
# on a session result that lacks the reset group of one engine. At tt, the
# session must fail on a clock-pin slew limit of 50 ps, on a register that
# is no clock sink (u_regs.triggered[0] at release 1.0), and on a register
# that no trigger pin reaches (STATUS bit 8 at release 1.0).

FLAT_FAULTS      := $(FLAT_DIR)/faults
FLAT_LATE_ENGINE := u_engine2
FLAT_TABLE_CASE  := tests/cases/flat_func_ss_no_reset.txt
FLAT_NAMES_SINK     ?= u_regs.triggered[0]
FLAT_NAMES_ENDPOINT ?= u_regs.response_data[8]
FLAT_NAMES_CASE  := FLAT_CLOCK_SLEW_MAX=0.050 FLAT_NEW_SINKS='$(FLAT_NAMES_SINK)' \
                    FLAT_TRIGGER_ENDPOINTS='$(FLAT_NAMES_ENDPOINT)'

flat-timing-faults: $(FLAT_DIR)/flat.stamp $(FLAT_RESULTS)
	@mkdir -p $(FLAT_FAULTS)
	@rm -rf $(FLAT_FAULTS)/table; \
	for session in $(FLAT_SESSIONS); do \
		mkdir -p $(FLAT_FAULTS)/table/$$session && cp $(FLAT_DIR)/$$session/result.txt $(FLAT_FAULTS)/table/$$session/; \
	done
	cp $(FLAT_TABLE_CASE) $(FLAT_FAULTS)/table/func_ss/result.txt
	@if python3 scripts/budget_table.py $(FLAT_FAULTS)/table > $(FLAT_FAULTS)/table.log 2>&1; then \
		echo "budget_table.py passed a result without a reset group"; exit 1; fi
	@grep -F 'no reset line for u_engine2' $(FLAT_FAULTS)/table.log
	sed -E 's/^set period [0-9.]+$$/set period 7.0/' $(FLAT_TOP_SDC) > $(FLAT_FAULTS)/period.sdc
	@! cmp -s $(FLAT_TOP_SDC) $(FLAT_FAULTS)/period.sdc || { echo "no period line to cut in $(FLAT_TOP_SDC)"; exit 1; }
	@$(call flat_session,func,ss,$(FLAT_FAULTS)/period.sdc,$(FLAT_FAULTS)/period/func_ss)
	@( $(call flat_report,$(FLAT_FAULTS)/period,func_ss) ) > $(FLAT_FAULTS)/period.log; status=$$?; \
	[ $$status -eq 1 ] || { echo "flat timing gave $$status, not a failure, on a 7 ns clock"; exit 1; }
	@grep -E '^  func ss setup slack' $(FLAT_FAULTS)/period/report.txt
	@root=$$(sed -nE 's/^ *sky130_fd_sc_hd__clkbuf_[0-9]+ ([^ ]+) \(\.A\(clk\),$$/\1/p' $(FLAT_ENGINE_DIR)/final.v); \
	[ $$(echo "$$root" | wc -w) -eq 1 ] || { echo "no single root clock buffer in $(FLAT_ENGINE_DIR)/final.v"; exit 1; }; \
	{ cat $(FLAT_TOP_SDC); echo "set_assigned_delay -cell -from $(FLAT_LATE_ENGINE)/$$root/A -to $(FLAT_LATE_ENGINE)/$$root/X 1.5"; } \
		> $(FLAT_FAULTS)/clock.sdc; tail -1 $(FLAT_FAULTS)/clock.sdc
	@$(call flat_session,func,ss,$(FLAT_FAULTS)/clock.sdc,$(FLAT_FAULTS)/clock/func_ss)
	@( $(call flat_report,$(FLAT_FAULTS)/clock,func_ss) ) > $(FLAT_FAULTS)/clock.log; status=$$?; \
	[ $$status -eq 1 ] || { echo "flat timing gave $$status, not a failure, on a late engine clock"; exit 1; }
	@grep -E '^  func ss clock skew' $(FLAT_FAULTS)/clock/report.txt
	@grep -E '^$(FLAT_LATE_ENGINE) registers' $(FLAT_FAULTS)/clock/report.txt
	@$(call flat_session,func,tt,$(FLAT_TOP_SDC),$(FLAT_FAULTS)/names/func_tt,$(FLAT_NAMES_CASE))
	@( $(call flat_report,$(FLAT_FAULTS)/names,func_tt) ) > $(FLAT_FAULTS)/names.log; status=$$?; \
	[ $$status -eq 1 ] || { echo "flat timing gave $$status, not a failure, on the named registers"; exit 1; }
	@grep -E '^  func tt clock-pin slew' $(FLAT_FAULTS)/names/report.txt
	@grep -F '  func tt $(FLAT_NAMES_SINK) is 0 top clk sinks, not 1' $(FLAT_FAULTS)/names/report.txt
	@test "$$(grep -cF 'eng_trigger to $(FLAT_NAMES_ENDPOINT)' $(FLAT_FAULTS)/names/report.txt)" -eq 4 \
		|| { echo "flat timing did not miss the trigger path at every engine"; exit 1; }
