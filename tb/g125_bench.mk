# ============================================================================
# g125_bench.mk: the released bench on the speed grade at 8.0 ns
# ============================================================================

G125_BENCH_DIR   := $(G125_TOP_BUILD)/bench
G125_WATCH_FILES := $(G125_SRC)/tb/trg_status_tb.sv
G125_BENCH_INCS  := -I$(G125_SRC)/rtl -I$(G125_SRC)/tb
G125_BENCH_BIN   := $(G125_BENCH_DIR)/verilator/trg_status_tb
G125_BENCH_LIST  := $(G125_BENCH_DIR)/files.f

# Files and runs as the grade's design description gives them, with
# +period_ns=8.0 in every run
G125_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G125_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
G125_BENCH_RUNS  = python3 -c 'import json; print("\n".join(json.load(open("$(G125_DESIGN)"))["bench"]["plusargs"]))'

.PHONY: bench-g125 bench-sim-g125

# ----------------------------------------------------------------------------
# Every run of the released bench with ECO 2's watch, at the grade's period
# ----------------------------------------------------------------------------
# The bench and the watch are those of release 1.3, unchanged. The watch
# binds to the register bus's released edges, so it also checks that the
# grade's patch keeps them.

$(G125_BENCH_BIN): $(G125_DESIGN) $(BENCH_MODELS)
	mkdir -p $(G125_BENCH_DIR)
	verilator --binary --timing -j $(THREADS) --top-module trg_status_tb $(G125_BENCH_INCS) \
		-Wno-fatal -Wno-lint -Wno-style -Mdir $(G125_BENCH_DIR)/verilator -o trg_status_tb \
		$(BENCH_MODELS) $(G125_BENCH_FILES) $(G125_WATCH_FILES) > $(G125_BENCH_DIR)/build.log 2>&1 \
		|| { tail -30 $(G125_BENCH_DIR)/build.log; exit 1; }

$(G125_BENCH_LIST): $(G125_DESIGN)
	mkdir -p $(G125_BENCH_DIR)
	printf '%s\n' $(BENCH_MODELS) $(G125_BENCH_FILES) $(G125_WATCH_FILES) > $@

bench-g125: $(G125_BENCH_BIN)
	@failed=0; \
	$(call bench_runs,$(G125_BENCH_RUNS),$(G125_BENCH_DIR)/logs,timeout 300 $(G125_BENCH_BIN) \
		$$args +status_watch); \
	exit $$failed

bench-sim-g125: $(G125_BENCH_LIST)
	@failed=0; \
	$(call bench_runs,$(G125_BENCH_RUNS),$(G125_BENCH_DIR)/logs-sim,timeout 1800 $(SIM_CMD) -f $(G125_BENCH_LIST) \
		$(G125_BENCH_INCS) --top trg_status_tb $$random $$args +status_watch); \
	exit $$failed
