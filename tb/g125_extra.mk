# ============================================================================
# g125_extra.mk: the grade testbench and its wrong RTL variants
# ============================================================================

G125_EXTRA_DIR  := $(G125_TOP_BUILD)/extra
G125_EXTRA_TB   := grade/g125/tb
G125_EXTRA_TOP  := $(G125_EXTRA_TB)/trg_grade_tb.sv
G125_EXTRA_DEPS := $(wildcard $(G125_EXTRA_TB)/*.sv $(G125_EXTRA_TB)/*.svh)
G125_EXTRA_BIN  := $(G125_EXTRA_DIR)/verilator/trg_grade_tb
G125_EXTRA_TOML := signoff/$(G125_TOP).toml

# Runs as the top's sign-off configuration lists them for trg_grade_tb. A
# configuration without them stops the target.
G125_EXTRA_RUNS = python3 -c 'import tomllib; \
	benches = tomllib.load(open("$(G125_EXTRA_TOML)", "rb")).get("extra_bench", []); \
	print("\n".join(next(b for b in benches if b["top"] == "trg_grade_tb")["plusargs"]))'

define g125_extra_runs
runs=$$($(G125_EXTRA_RUNS)) && test -n "$$runs" \
	|| { echo "no runs of trg_grade_tb in $(G125_EXTRA_TOML)"; exit 1; }
endef

# $(call g125_extra_build,RTL_FOLDER,RTL_FILES,OUT_FOLDER)
define g125_extra_build
verilator --binary --timing -j $(THREADS) --top-module trg_grade_tb -I$(1) -I$(G125_EXTRA_TB) \
	-Wno-fatal -Wno-lint -Wno-style -Mdir $(3)/verilator -o trg_grade_tb \
	$(BENCH_MODELS) $(2) $(G125_EXTRA_TOP) > $(3)/build.log 2>&1 \
	|| { tail -30 $(3)/build.log; exit 1; }
endef

.PHONY: bench-extra-g125 bench-extra-g125-faults

# ----------------------------------------------------------------------------
# Every run of the grade bench on the grade's patched sources
# ----------------------------------------------------------------------------

$(eval $(call stamp,$(G125_EXTRA_DIR)/verilator.stamp,$(G125_TOP_BUILD)/sources.stamp $(G125_DESIGN) $(G125_EXTRA_DEPS) $(BENCH_MODELS),verilator --top-module trg_grade_tb))

$(G125_EXTRA_BIN): $(G125_EXTRA_DIR)/verilator.stamp
	$(call g125_extra_build,$(G125_SRC)/rtl,$(G125_RTL),$(G125_EXTRA_DIR))

bench-extra-g125: $(G125_EXTRA_BIN)
	@$(g125_extra_runs); \
	failed=0; \
	$(call bench_runs,printf '%s\n' "$$runs",$(G125_EXTRA_DIR)/logs,timeout 120 $(G125_EXTRA_BIN) $$args); \
	exit $$failed

# ----------------------------------------------------------------------------
# Wrong variants of the grade's RTL
# ----------------------------------------------------------------------------
# Each case in tests/cases/g125/ patches a copy of the grade's RTL. The runs
# go in the listed order up to the first that does not pass, and its first
# BENCH FAIL line must hold the text of the case's "Expect trg_grade_tb:"
# line. A case with an "Unseen trg_grade_tb: REASON" line instead is a
# variant that the bench cannot tell from the grade, and every run must
# pass, so that a bench which starts to catch it is noticed. The cases are
# targets of their own, so make -j runs them side by side.

G125_EXTRA_FAULT_DIR     := $(G125_EXTRA_DIR)/faults
G125_EXTRA_FAULT_CASES   := $(basename $(notdir $(wildcard tests/cases/g125/*.patch)))
G125_EXTRA_FAULT_TARGETS := $(addprefix bench-extra-g125-fault-,$(G125_EXTRA_FAULT_CASES))

.PHONY: $(G125_EXTRA_FAULT_TARGETS)

# $(call g125_extra_fault,CASE)
define g125_extra_fault
patch_file=tests/cases/g125/$(1).patch; \
work=$(G125_EXTRA_FAULT_DIR)/$(1); \
expect=$$(sed -n 's/^Expect trg_grade_tb: //p' $$patch_file); \
unseen=$$(sed -n 's/^Unseen trg_grade_tb: //p' $$patch_file); \
if [ -z "$$expect$$unseen" ]; then echo "$(1): no expected text for trg_grade_tb"; exit 1; fi; \
$(g125_extra_runs); \
rm -rf $$work && mkdir -p $$work && cp -r $(G125_SRC)/rtl $$work/; \
patch -p1 -s -d $$work < $$patch_file || { echo "$(1): the patch does not apply"; exit 1; }; \
$(call g125_extra_build,$$work/rtl,$(subst $(G125_SRC)/,$$work/,$(G125_RTL)),$$work); \
first=""; \
while read -r args; do \
	name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	timeout 120 $$work/verilator/trg_grade_tb $$args > $$work/$$name.log 2>&1; \
	line=$$(grep -m1 'BENCH FAIL' $$work/$$name.log); \
	verdict=$$(grep -v '^- ' $$work/$$name.log | tail -1); \
	if [ -n "$$line" ] || [ "$$verdict" != "BENCH PASS" ]; then \
		first="$${line:-$$name ended without a verdict: $$verdict}"; \
		break; \
	fi; \
done < <(printf '%s\n' "$$runs"); \
if [ -n "$$unseen" ]; then \
	if [ -n "$$first" ]; then echo "$(1): listed as unseen, but a run failed: $$first"; exit 1; fi; \
	echo "$(1): not seen, as listed: $$unseen"; \
elif [ -z "$$first" ]; then \
	echo "$(1): the grade bench passed a wrong design"; exit 1; \
else \
	case "$$first" in \
		*"$$expect"*) echo "$(1): $$first" ;; \
		*) echo "$(1): failed, but not with '$$expect': $$first"; exit 1 ;; \
	esac; \
fi
endef

$(G125_EXTRA_FAULT_TARGETS): bench-extra-g125-fault-%: $(G125_DESIGN) $(G125_EXTRA_DEPS) $(BENCH_MODELS)
	@$(call g125_extra_fault,$*)

bench-extra-g125-faults: $(G125_EXTRA_FAULT_TARGETS)
	@test -n "$(G125_EXTRA_FAULT_CASES)" || { echo "no cases in tests/cases/g125"; exit 1; }
