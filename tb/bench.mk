# ============================================================================
# bench.mk: testbench runs in Verilator and in the simulator
# ============================================================================

include flow/stage.mk

BENCH_DIR    := $(BUILD)/bench
BENCH_PERIOD := 9.259
BENCH_JSON   := tb/bench.json
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["files"]))')
BENCH_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_INCS   := -Irtl -Itb
BENCH_BIN    := $(BENCH_DIR)/verilator/trg_tb
BENCH_LIST   := $(BENCH_DIR)/files.f

# The clock-gate bench wraps the main one and adds its own files
GATE_FILES   := $(BENCH_FILES) $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["gate_bench"]["files"]))')
GATE_BIN     := $(BENCH_DIR)/verilator-gates/trg_gate_tb
GATE_LIST    := $(BENCH_DIR)/files-gates.f

# One run per line of plusargs, as bench.json lists them
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_JSON)"))["plusargs"]))'
GATE_RUNS  = python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_JSON)"))["gate_bench"]["plusargs"]))'

# A run passes when its last line of its own is BENCH PASS and no line
# says BENCH FAIL. Lines starting with "- " are the simulator's trailer.
define bench_verdict
verdict=$$(grep -v '^- ' $(1) | tail -1); \
if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
  echo "pass  $$name  $$(( (end - start) / 1000000 )) ms"; \
else \
  echo "FAIL  $$name  $$(( (end - start) / 1000000 )) ms  $$(grep -m1 'BENCH FAIL' $(1) || echo 'no verdict')"; \
  failed=1; \
fi
endef

# $(call bench_runs,RUNS,LOG_DIR,COMMAND): COMMAND runs with $$args and $$random
define bench_runs
mkdir -p $(2); \
while read -r args; do \
	name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	log=$(2)/$$name.log; \
	random=""; \
	case " $$args " in *" +verilator+rand+reset+2 "*) random="$(call sim_random_start,trg_top,2)";; esac; \
	start=$$(date +%s%N); \
	$(3) > $$log 2>&1; \
	end=$$(date +%s%N); \
	$(call bench_verdict,$$log); \
done < <($(1))
endef

.PHONY: bench bench-sim

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

BENCH_SOURCES := $(BENCH_JSON) $(BENCH_FILES) $(BENCH_MODELS) $(wildcard tb/*.svh) $(wildcard rtl/*.vh)
GATE_SOURCES  := $(BENCH_JSON) $(GATE_FILES) $(BENCH_MODELS) $(wildcard tb/*.svh) $(wildcard rtl/*.vh)

$(eval $(call stamp,$(BENCH_DIR)/verilator.stamp,$(BENCH_SOURCES),verilator --top-module trg_tb $(BENCH_INCS)))
$(eval $(call stamp,$(BENCH_DIR)/verilator-gates.stamp,$(GATE_SOURCES),verilator --top-module trg_gate_tb $(BENCH_INCS)))

$(BENCH_BIN): $(BENCH_DIR)/verilator.stamp
	verilator --binary --timing -j $(THREADS) --top-module trg_tb $(BENCH_INCS) \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(BENCH_DIR)/verilator -o trg_tb \
		$(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -30 $(BENCH_DIR)/build.log; exit 1; }

$(GATE_BIN): $(BENCH_DIR)/verilator-gates.stamp
	verilator --binary --timing -j $(THREADS) --top-module trg_gate_tb $(BENCH_INCS) \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(BENCH_DIR)/verilator-gates -o trg_gate_tb \
		$(BENCH_MODELS) $(GATE_FILES) > $(BENCH_DIR)/build-gates.log 2>&1 \
		|| { tail -30 $(BENCH_DIR)/build-gates.log; exit 1; }

bench: $(BENCH_BIN) $(GATE_BIN)
	@failed=0; \
	$(call bench_runs,$(BENCH_RUNS),$(BENCH_DIR)/logs,timeout 300 $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD)); \
	$(call bench_runs,$(GATE_RUNS),$(BENCH_DIR)/logs-gates,timeout 300 $(GATE_BIN) $$args +period_ns=$(BENCH_PERIOD)); \
	exit $$failed

# ----------------------------------------------------------------------------
# Four-state simulator
# ----------------------------------------------------------------------------
# A run that asks Verilator for a random start gets the simulator's own
# random two-state start of the design (tools/activity.mk). Seed 1 draws
# the clk domain's reset synchronizer low, which resets the core at once,
# so seed 2 is taken to leave the core in its random state.

# The lists' own text is their stamp's setting.
$(eval $(call stamp,$(BENCH_DIR)/files.stamp,$(BENCH_JSON),$(BENCH_MODELS) $(BENCH_FILES)))
$(eval $(call stamp,$(BENCH_DIR)/files-gates.stamp,$(BENCH_JSON),$(BENCH_MODELS) $(GATE_FILES)))

$(BENCH_LIST): $(BENCH_DIR)/files.stamp
	printf '%s\n' $(BENCH_MODELS) $(BENCH_FILES) > $@

$(GATE_LIST): $(BENCH_DIR)/files-gates.stamp
	printf '%s\n' $(BENCH_MODELS) $(GATE_FILES) > $@

bench-sim: $(BENCH_LIST) $(GATE_LIST)
	@failed=0; \
	$(call bench_runs,$(BENCH_RUNS),$(BENCH_DIR)/logs-sim,timeout 1800 $(SIM_CMD) -f $(BENCH_LIST) \
		$(BENCH_INCS) --top trg_tb $$random $$args +period_ns=$(BENCH_PERIOD)); \
	$(call bench_runs,$(GATE_RUNS),$(BENCH_DIR)/logs-sim-gates,timeout 1800 $(SIM_CMD) -f $(GATE_LIST) \
		$(BENCH_INCS) --top trg_gate_tb $$random $$args +period_ns=$(BENCH_PERIOD)); \
	exit $$failed

# ----------------------------------------------------------------------------
# Random starts over many seeds
# ----------------------------------------------------------------------------
# Every run of both benches from a two-state random start at Verilator seeds
# 1 to 30, outside CI. bench-seeds-ci repeats the three runs that failed at
# seeds 7, 8 and 12 while the first reset was held from time 0 (run T1).

BENCH_SEEDS      ?= 1-30
BENCH_SEEDS_ONLY ?=
BENCH_SEEDS_CI   := --seeds 7,8,12 --only "+test=idle" --only "+test=resets +start=subsystem" \
                    --only "+test=random +seed=2 +start=both"

.PHONY: bench-seeds bench-seeds-ci

# $(call bench_seeds,MAIN_BIN,GATE_BIN,BENCH_JSON,LOG_DIR,OPTIONS)
bench_seeds = python3 scripts/bench_seeds.py --bench main=$(1)=$(3) --bench gates=$(2)=$(3):gate_bench \
	--jobs $(THREADS) --logs $(4) $(5)

bench-seeds: $(BENCH_BIN) $(GATE_BIN)
	$(call bench_seeds,$(BENCH_BIN),$(GATE_BIN),$(BENCH_JSON),$(BENCH_DIR)/seeds,--seeds $(BENCH_SEEDS) $(BENCH_SEEDS_ONLY))

bench-seeds-ci: $(BENCH_BIN) $(GATE_BIN)
	$(call bench_seeds,$(BENCH_BIN),$(GATE_BIN),$(BENCH_JSON),$(BENCH_DIR)/seeds-ci,$(BENCH_SEEDS_CI))
