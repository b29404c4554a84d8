# ============================================================================
# eco1_bench.mk: ECO 1 testbench runs with the STATUS watch
# ============================================================================

ECO1_BENCH_DIR   := $(ECO1_BUILD)/bench
ECO1_BENCH_JSON  := $(ECO1_SRC)/tb/bench.json
ECO1_WATCH_FILES := $(ECO1_SRC)/tb/trg_status_tb.sv
ECO1_BENCH_INCS  := -I$(ECO1_SRC)/rtl -I$(ECO1_SRC)/tb
ECO1_BENCH_BIN   := $(ECO1_BENCH_DIR)/verilator/trg_status_tb
ECO1_BENCH_LIST  := $(ECO1_BENCH_DIR)/files.f

ECO1_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join("$(ECO1_SRC)/" + f for f in json.load(open("$(ECO1_BENCH_JSON)"))["files"]))' 2>/dev/null)
ECO1_BENCH_RUNS  = python3 -c 'import json; print("\n".join(json.load(open("$(ECO1_BENCH_JSON)"))["plusargs"]))'

.PHONY: bench-eco1 bench-sim-eco1 bench-eco1-faults

# ----------------------------------------------------------------------------
# Every run of the patched bench, with the watch bound to trg_regs
# ----------------------------------------------------------------------------
# The watch checks the reading rules of STATUS in every cycle, which the
# sign-off command's bench cannot do because it refuses a bench that reaches
# inside the design. +status_watch makes a run fail where no watch is bound.

# The patched sources follow from the content of sources.stamp, so it
# stands for them in the bench stamps.
ECO1_BENCH_SOURCES := $(ECO1_BUILD)/sources.stamp $(ECO1_DESIGN) $(BENCH_MODELS)

$(eval $(call stamp,$(ECO1_BENCH_DIR)/verilator.stamp,$(ECO1_BENCH_SOURCES),verilator --top-module trg_status_tb $(ECO1_BENCH_INCS)))
$(eval $(call stamp,$(ECO1_BENCH_DIR)/files.stamp,$(ECO1_BENCH_SOURCES),files))

$(ECO1_BENCH_BIN): $(ECO1_BENCH_DIR)/verilator.stamp
	verilator --binary --timing -j $(THREADS) --top-module trg_status_tb $(ECO1_BENCH_INCS) \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(ECO1_BENCH_DIR)/verilator -o trg_status_tb \
		$(BENCH_MODELS) $(ECO1_BENCH_FILES) $(ECO1_WATCH_FILES) > $(ECO1_BENCH_DIR)/build.log 2>&1 \
		|| { tail -30 $(ECO1_BENCH_DIR)/build.log; exit 1; }

$(ECO1_BENCH_LIST): $(ECO1_BENCH_DIR)/files.stamp
	printf '%s\n' $(BENCH_MODELS) $(ECO1_BENCH_FILES) $(ECO1_WATCH_FILES) > $@

bench-eco1: $(ECO1_BENCH_BIN)
	@failed=0; \
	$(call bench_runs,$(ECO1_BENCH_RUNS),$(ECO1_BENCH_DIR)/logs,timeout 300 $(ECO1_BENCH_BIN) \
		$$args +status_watch +period_ns=$(BENCH_PERIOD)); \
	exit $$failed

bench-sim-eco1: $(ECO1_BENCH_LIST)
	@failed=0; \
	$(call bench_runs,$(ECO1_BENCH_RUNS),$(ECO1_BENCH_DIR)/logs-sim,timeout 1800 $(SIM_CMD) -f $(ECO1_BENCH_LIST) \
		$(ECO1_BENCH_INCS) --top trg_status_tb $$random $$args +status_watch +period_ns=$(BENCH_PERIOD)); \
	exit $$failed

# ----------------------------------------------------------------------------
# Wrong variants of the ECO's RTL
# ----------------------------------------------------------------------------
# Each case in tests/cases/eco1/ patches a copy of the ECO sources. The main
# bench, as the sign-off command builds it, and the watched bench must both
# fail with a BENCH FAIL line that holds the text given for that top in the
# case's header ("Expect TOP: TEXT"). A header line "Plusargs TOP: ARGS"
# adds plusargs, such as +keep_going where the model fails first.

ECO1_FAULT_DIR   := $(ECO1_BUILD)/faults
ECO1_FAULT_RUN   := +test=reports,triggered
ECO1_FAULT_CASES := $(basename $(notdir $(wildcard tests/cases/eco1/*.patch)))

# $(call eco1_fault,CASE,TOP)
define eco1_fault
work=$(ECO1_FAULT_DIR)/$(1)/$(2); \
expect=$$(sed -n 's/^Expect $(2): //p' tests/cases/eco1/$(1).patch); \
if [ -z "$$expect" ]; then echo "$(1): no expected text for $(2)"; exit 1; fi; \
rm -rf $$work && mkdir -p $$work && cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $$work/; \
patch -p1 -s -d $$work < tests/cases/eco1/$(1).patch || exit 1; \
files="$(subst $(ECO1_SRC)/,$$work/,$(ECO1_BENCH_FILES))"; \
watch="$$(sed -n 's/^Plusargs $(2): //p' tests/cases/eco1/$(1).patch)"; \
if [ $(2) = trg_status_tb ]; then files="$$files $$work/tb/trg_status_tb.sv"; watch="$$watch +status_watch"; fi; \
verilator --binary --timing -j $(THREADS) --top-module $(2) -I$$work/rtl -I$$work/tb \
	-Wno-fatal -Wno-lint -Wno-style -Mdir $$work/obj -o bench $(BENCH_MODELS) $$files \
	> $$work/build.log 2>&1 || { tail -30 $$work/build.log; exit 1; }; \
timeout 300 $$work/obj/bench $(ECO1_FAULT_RUN) $$watch +period_ns=$(BENCH_PERIOD) > $$work/run.log 2>&1; \
first=$$(grep -m1 'BENCH FAIL' $$work/run.log); \
if [ -z "$$first" ]; then echo "$(1), $(2): the bench passed a wrong design"; exit 1; fi; \
match=$$(grep 'BENCH FAIL' $$work/run.log | grep -m1 -F "$$expect"); \
if [ -z "$$match" ]; then echo "$(1), $(2): failed, but not with '$$expect': $$first"; exit 1; fi; \
echo "$(1), $(2): $$match"
endef

bench-eco1-faults: $(ECO1_DESIGN)
	@$(foreach case,$(ECO1_FAULT_CASES),$(call eco1_fault,$(case),trg_tb); $(call eco1_fault,$(case),trg_status_tb);) \
	test -n "$(ECO1_FAULT_CASES)" || { echo "no cases in tests/cases/eco1"; exit 1; }

# ----------------------------------------------------------------------------
# Random starts over many seeds
# ----------------------------------------------------------------------------
# Both benches of the patched sources, built as the sign-off command builds
# them, at the seeds of bench-seeds and bench-seeds-ci.

ECO1_SEEDS_DIR  := $(ECO1_BENCH_DIR)/seeds
ECO1_MAIN_BIN   := $(ECO1_SEEDS_DIR)/verilator/trg_tb
ECO1_GATE_BIN   := $(ECO1_SEEDS_DIR)/verilator-gates/trg_gate_tb
ECO1_GATE_FILES  = $(ECO1_BENCH_FILES) $(shell python3 -c 'import json; print(" ".join("$(ECO1_SRC)/" + f for f in json.load(open("$(ECO1_BENCH_JSON)"))["gate_bench"]["files"]))' 2>/dev/null)

.PHONY: bench-seeds-eco1 bench-seeds-ci-eco1

$(eval $(call stamp,$(ECO1_SEEDS_DIR)/verilator.stamp,$(ECO1_BENCH_SOURCES),verilator --top-module trg_tb $(ECO1_BENCH_INCS)))
$(eval $(call stamp,$(ECO1_SEEDS_DIR)/verilator-gates.stamp,$(ECO1_BENCH_SOURCES),verilator --top-module trg_gate_tb $(ECO1_BENCH_INCS)))

$(ECO1_MAIN_BIN): $(ECO1_SEEDS_DIR)/verilator.stamp
	verilator --binary --timing -j $(THREADS) --top-module trg_tb $(ECO1_BENCH_INCS) \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(ECO1_SEEDS_DIR)/verilator -o trg_tb \
		$(BENCH_MODELS) $(ECO1_BENCH_FILES) > $(ECO1_SEEDS_DIR)/build.log 2>&1 \
		|| { tail -30 $(ECO1_SEEDS_DIR)/build.log; exit 1; }

$(ECO1_GATE_BIN): $(ECO1_SEEDS_DIR)/verilator-gates.stamp
	verilator --binary --timing -j $(THREADS) --top-module trg_gate_tb $(ECO1_BENCH_INCS) \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(ECO1_SEEDS_DIR)/verilator-gates -o trg_gate_tb \
		$(BENCH_MODELS) $(ECO1_GATE_FILES) > $(ECO1_SEEDS_DIR)/build-gates.log 2>&1 \
		|| { tail -30 $(ECO1_SEEDS_DIR)/build-gates.log; exit 1; }

bench-seeds-eco1: $(ECO1_MAIN_BIN) $(ECO1_GATE_BIN)
	$(call bench_seeds,$(ECO1_MAIN_BIN),$(ECO1_GATE_BIN),$(ECO1_BENCH_JSON),$(ECO1_SEEDS_DIR)/logs,--seeds $(BENCH_SEEDS) $(BENCH_SEEDS_ONLY))

bench-seeds-ci-eco1: $(ECO1_MAIN_BIN) $(ECO1_GATE_BIN)
	$(call bench_seeds,$(ECO1_MAIN_BIN),$(ECO1_GATE_BIN),$(ECO1_BENCH_JSON),$(ECO1_SEEDS_DIR)/logs-ci,$(BENCH_SEEDS_CI))
