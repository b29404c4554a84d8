# ============================================================================
# g125_bench.mk: the released bench on the speed grade at 8.0 ns
# ============================================================================

# Runs as a design description gives them, with +period_ns=8.0 in every run
g125_bench_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["bench"]["files"]))' 2>/dev/null)
g125_bench_runs  = python3 -c 'import json; print("\n".join(json.load(open("$(1)"))["bench"]["plusargs"]))'

# $(call g125_bench_build,SOURCE,DESIGN,OUT_FOLDER)
define g125_bench_build
mkdir -p $(3)
verilator --binary --timing -j $(THREADS) --top-module trg_status_tb -I$(1)/rtl -I$(1)/tb \
	-Wno-fatal -Wno-lint -Wno-style -Mdir $(3)/verilator -o trg_status_tb \
	$(BENCH_MODELS) $(call g125_bench_files,$(2)) $(1)/tb/trg_status_tb.sv > $(3)/build.log 2>&1 \
	|| { tail -30 $(3)/build.log; exit 1; }
endef

# $(call g125_bench_list,SOURCE,DESIGN,LIST)
define g125_bench_list
mkdir -p $(dir $(3))
printf '%s\n' $(BENCH_MODELS) $(call g125_bench_files,$(2)) $(1)/tb/trg_status_tb.sv > $(3)
endef

.PHONY: bench-g125 bench-sim-g125 bench-extended-g125 bench-sim-extended-g125

# ----------------------------------------------------------------------------
# Every run of the locked bench with ECO 2's watch, at the grade's period
# ----------------------------------------------------------------------------
# The bench and the watch are those of release 1.3, unchanged, from the
# sources without the grade's bench patch. The watch binds to the register
# bus's released edges, so it also checks that the grade's patch keeps them.

G125_BENCH_DIR  := $(G125_TOP_BUILD)/bench
G125_BENCH_BIN  := $(G125_BENCH_DIR)/verilator/trg_status_tb
G125_BENCH_LIST := $(G125_BENCH_DIR)/files.f

# Both source trees follow from the content of the grade's sources.stamp,
# so it stands for them in the bench stamps.
G125_BENCH_SOURCES := $(G125_TOP_BUILD)/sources.stamp $(G125_RELEASED_DESIGN) $(BENCH_MODELS)

$(eval $(call stamp,$(G125_BENCH_DIR)/verilator.stamp,$(G125_BENCH_SOURCES),verilator --top-module trg_status_tb))
$(eval $(call stamp,$(G125_BENCH_DIR)/files.stamp,$(G125_BENCH_SOURCES),files))

$(G125_BENCH_BIN): $(G125_BENCH_DIR)/verilator.stamp
	$(call g125_bench_build,$(G125_RELEASED_SRC),$(G125_RELEASED_DESIGN),$(G125_BENCH_DIR))

$(G125_BENCH_LIST): $(G125_BENCH_DIR)/files.stamp
	$(call g125_bench_list,$(G125_RELEASED_SRC),$(G125_RELEASED_DESIGN),$@)

bench-g125: $(G125_BENCH_BIN)
	@failed=0; \
	$(call bench_runs,$(call g125_bench_runs,$(G125_RELEASED_DESIGN)),$(G125_BENCH_DIR)/logs,timeout 300 \
		$(G125_BENCH_BIN) $$args +status_watch); \
	exit $$failed

bench-sim-g125: $(G125_BENCH_LIST)
	@failed=0; \
	$(call bench_runs,$(call g125_bench_runs,$(G125_RELEASED_DESIGN)),$(G125_BENCH_DIR)/logs-sim,timeout 1800 \
		$(SIM_CMD) -f $(G125_BENCH_LIST) -I$(G125_RELEASED_SRC)/rtl -I$(G125_RELEASED_SRC)/tb \
		--top trg_status_tb $$random $$args +status_watch); \
	exit $$failed

# ----------------------------------------------------------------------------
# The grade's bench: the locked one with the grade's cases
# ----------------------------------------------------------------------------
# The runs of the grade's design descriptions, which the sign-off command
# judges, with the same watch.

G125_EXTENDED_DIR  := $(G125_TOP_BUILD)/bench-extended
G125_EXTENDED_BIN  := $(G125_EXTENDED_DIR)/verilator/trg_status_tb
G125_EXTENDED_LIST := $(G125_EXTENDED_DIR)/files.f

G125_EXTENDED_SOURCES := $(G125_TOP_BUILD)/sources.stamp $(G125_DESIGN) $(BENCH_MODELS)

$(eval $(call stamp,$(G125_EXTENDED_DIR)/verilator.stamp,$(G125_EXTENDED_SOURCES),verilator --top-module trg_status_tb))
$(eval $(call stamp,$(G125_EXTENDED_DIR)/files.stamp,$(G125_EXTENDED_SOURCES),files))

$(G125_EXTENDED_BIN): $(G125_EXTENDED_DIR)/verilator.stamp
	$(call g125_bench_build,$(G125_SRC),$(G125_DESIGN),$(G125_EXTENDED_DIR))

$(G125_EXTENDED_LIST): $(G125_EXTENDED_DIR)/files.stamp
	$(call g125_bench_list,$(G125_SRC),$(G125_DESIGN),$@)

bench-extended-g125: $(G125_EXTENDED_BIN)
	@failed=0; \
	$(call bench_runs,$(call g125_bench_runs,$(G125_DESIGN)),$(G125_EXTENDED_DIR)/logs,timeout 300 \
		$(G125_EXTENDED_BIN) $$args +status_watch); \
	exit $$failed

bench-sim-extended-g125: $(G125_EXTENDED_LIST)
	@failed=0; \
	$(call bench_runs,$(call g125_bench_runs,$(G125_DESIGN)),$(G125_EXTENDED_DIR)/logs-sim,timeout 1800 \
		$(SIM_CMD) -f $(G125_EXTENDED_LIST) -I$(G125_SRC)/rtl -I$(G125_SRC)/tb \
		--top trg_status_tb $$random $$args +status_watch); \
	exit $$failed

# ----------------------------------------------------------------------------
# The grade's bench patch only adds to the locked bench
# ----------------------------------------------------------------------------
# The patch against the bench without it, and against what the grade's
# sources took. Each case in tests/cases/g125_bench/ is a patch that breaks
# one rule, and the check must fail on it with the text of its "Expect
# check_bench_additive:" line.

G125_ADDITIVE_CASES := $(wildcard tests/cases/g125_bench/*.patch)

.PHONY: check-bench-additive-g125 check-bench-additive-g125-faults

check-bench-additive-g125: $(G125_RELEASED_DESIGN) $(G125_DESIGN)
	python3 scripts/check_bench_additive.py $(G125_BENCH_PATCH) --base $(G125_RELEASED_SRC) --patched $(G125_SRC)

check-bench-additive-g125-faults: $(G125_RELEASED_DESIGN)
	@test -n "$(G125_ADDITIVE_CASES)" || { echo "no cases in tests/cases/g125_bench"; exit 1; }
	@mkdir -p $(G125_TOP_BUILD)/additive
	@failed=0; \
	for case in $(G125_ADDITIVE_CASES); do \
		name=$$(basename $$case .patch); \
		log=$(G125_TOP_BUILD)/additive/$$name.log; \
		expect=$$(sed -n 's/^Expect check_bench_additive: //p' $$case); \
		if [ -z "$$expect" ]; then echo "$$name: no expected text"; failed=1; continue; fi; \
		if python3 scripts/check_bench_additive.py $$case --base $(G125_RELEASED_SRC) > $$log 2>&1; then \
			echo "$$name: check_bench_additive.py passed a patch that breaks a rule"; failed=1; \
		elif ! grep -F -q -- "$$expect" $$log; then \
			echo "$$name: failed, but not with '$$expect':"; head -3 $$log; failed=1; \
		else \
			echo "$$name: $$(grep -F -m1 -- "$$expect" $$log)"; \
		fi; \
	done; \
	exit $$failed
