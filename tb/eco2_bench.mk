# ============================================================================
# eco2_bench.mk: ECO 2 testbench runs with the STATUS watch
# ============================================================================

ECO2_BENCH_DIR   := $(ECO2_BUILD)/bench
ECO2_BENCH_JSON  := $(ECO2_SRC)/tb/bench.json
ECO2_WATCH_FILES := $(ECO2_SRC)/tb/trg_status_tb.sv
ECO2_BENCH_INCS  := -I$(ECO2_SRC)/rtl -I$(ECO2_SRC)/tb
ECO2_BENCH_BIN   := $(ECO2_BENCH_DIR)/verilator/trg_status_tb
ECO2_BENCH_LIST  := $(ECO2_BENCH_DIR)/files.f

ECO2_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join("$(ECO2_SRC)/" + f for f in json.load(open("$(ECO2_BENCH_JSON)"))["files"]))' 2>/dev/null)
ECO2_BENCH_RUNS  = python3 -c 'import json; print("\n".join(json.load(open("$(ECO2_BENCH_JSON)"))["plusargs"]))'

.PHONY: bench-eco2 bench-sim-eco2 bench-eco2-faults

# ----------------------------------------------------------------------------
# Every run of the patched bench, with the watch bound to trg_regs
# ----------------------------------------------------------------------------
# The watch also checks the clear strobe, SEEN and the flag against their
# events in every cycle. +status_watch makes a run fail where no watch is
# bound.

ECO2_BENCH_SOURCES := $(ECO2_BUILD)/sources.stamp $(ECO2_DESIGN) $(BENCH_MODELS)

$(eval $(call stamp,$(ECO2_BENCH_DIR)/verilator.stamp,$(ECO2_BENCH_SOURCES),verilator --top-module trg_status_tb $(ECO2_BENCH_INCS)))
$(eval $(call stamp,$(ECO2_BENCH_DIR)/files.stamp,$(ECO2_BENCH_SOURCES),files))

$(ECO2_BENCH_BIN): $(ECO2_BENCH_DIR)/verilator.stamp
	verilator --binary --timing -j $(THREADS) --top-module trg_status_tb $(ECO2_BENCH_INCS) \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(ECO2_BENCH_DIR)/verilator -o trg_status_tb \
		$(BENCH_MODELS) $(ECO2_BENCH_FILES) $(ECO2_WATCH_FILES) > $(ECO2_BENCH_DIR)/build.log 2>&1 \
		|| { tail -30 $(ECO2_BENCH_DIR)/build.log; exit 1; }

$(ECO2_BENCH_LIST): $(ECO2_BENCH_DIR)/files.stamp
	printf '%s\n' $(BENCH_MODELS) $(ECO2_BENCH_FILES) $(ECO2_WATCH_FILES) > $@

bench-eco2: $(ECO2_BENCH_BIN)
	@failed=0; \
	$(call bench_runs,$(ECO2_BENCH_RUNS),$(ECO2_BENCH_DIR)/logs,timeout 300 $(ECO2_BENCH_BIN) \
		$$args +status_watch +period_ns=$(BENCH_PERIOD)); \
	exit $$failed

bench-sim-eco2: $(ECO2_BENCH_LIST)
	@failed=0; \
	$(call bench_runs,$(ECO2_BENCH_RUNS),$(ECO2_BENCH_DIR)/logs-sim,timeout 1800 $(SIM_CMD) -f $(ECO2_BENCH_LIST) \
		$(ECO2_BENCH_INCS) --top trg_status_tb $$random $$args +status_watch +period_ns=$(BENCH_PERIOD)); \
	exit $$failed

# ----------------------------------------------------------------------------
# Wrong variants of the ECO's RTL
# ----------------------------------------------------------------------------
# Each case in tests/cases/eco2/ patches a copy of the ECO sources. The main
# bench, as the sign-off command builds it, and the watched bench must both
# fail with a BENCH FAIL line that holds the text given for that top in the
# case's header ("Expect TOP: TEXT"). A header line "Unseen TOP: REASON"
# instead lists a variant that the top cannot tell from the ECO: its run
# must pass, so that a bench which starts to catch it is noticed.

ECO2_FAULT_DIR   := $(ECO2_BUILD)/faults
ECO2_FAULT_RUN   := +test=reports,triggered,acknowledge
ECO2_FAULT_CASES := $(basename $(notdir $(wildcard tests/cases/eco2/*.patch)))

# $(call eco2_fault,CASE,TOP)
define eco2_fault
work=$(ECO2_FAULT_DIR)/$(1)/$(2); \
expect=$$(sed -n 's/^Expect $(2): //p' tests/cases/eco2/$(1).patch); \
unseen=$$(sed -n 's/^Unseen $(2): //p' tests/cases/eco2/$(1).patch); \
if [ -z "$$expect$$unseen" ]; then echo "$(1): no expected text for $(2)"; exit 1; fi; \
rm -rf $$work && mkdir -p $$work && cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $$work/; \
patch -p1 -s -d $$work < tests/cases/eco2/$(1).patch || exit 1; \
files="$(subst $(ECO2_SRC)/,$$work/,$(ECO2_BENCH_FILES))"; \
watch=""; \
if [ $(2) = trg_status_tb ]; then files="$$files $$work/tb/trg_status_tb.sv"; watch="+status_watch"; fi; \
verilator --binary --timing -j $(THREADS) --top-module $(2) -I$$work/rtl -I$$work/tb \
	-Wno-fatal -Wno-lint -Wno-style -Mdir $$work/obj -o bench $(BENCH_MODELS) $$files \
	> $$work/build.log 2>&1 || { tail -30 $$work/build.log; exit 1; }; \
timeout 300 $$work/obj/bench $(ECO2_FAULT_RUN) $$watch +period_ns=$(BENCH_PERIOD) > $$work/run.log 2>&1; \
first=$$(grep -m1 'BENCH FAIL' $$work/run.log); \
if [ -n "$$unseen" ]; then \
	verdict=$$(grep -v '^- ' $$work/run.log | tail -1); \
	if [ -n "$$first" ] || [ "$$verdict" != "BENCH PASS" ]; then \
		echo "$(1), $(2): listed as unseen, but the run did not pass: $${first:-$$verdict}"; exit 1; fi; \
	echo "$(1), $(2): not seen, as listed: $$unseen"; \
else \
	if [ -z "$$first" ]; then echo "$(1), $(2): the bench passed a wrong design"; exit 1; fi; \
	match=$$(grep 'BENCH FAIL' $$work/run.log | grep -m1 -F "$$expect"); \
	if [ -z "$$match" ]; then echo "$(1), $(2): failed, but not with '$$expect': $$first"; exit 1; fi; \
	echo "$(1), $(2): $$match"; \
fi
endef

bench-eco2-faults: $(ECO2_DESIGN)
	@$(foreach case,$(ECO2_FAULT_CASES),$(call eco2_fault,$(case),trg_tb); $(call eco2_fault,$(case),trg_status_tb);) \
	test -n "$(ECO2_FAULT_CASES)" || { echo "no cases in tests/cases/eco2"; exit 1; }
