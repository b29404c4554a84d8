# ============================================================================
# Makefile: build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := all

BUILD        := build
THREADS      ?= 4
NUM_PAIRS_VH := rtl/trg_params.vh

include tools/tools.mk
include tb/bench.mk
include flow/engine.mk
include flow/top.mk
include flow/eco1.mk
include flow/b2.mk
include flow/eco2.mk
include flow/g125.mk
include flow/eco3.mk
include flow/b3_patch.mk
include flow/b3.mk
include flow/macro_reset.mk
include flow/flat.mk
include flow/power.mk
include flow/handoff.mk
include flow/ir.mk
include tb/eco1_bench.mk
include tb/eco2_bench.mk
include tb/g125_bench.mk
include tb/g125_extra.mk
include tb/checks.mk
include tb/range_unit.mk
include tb/engine_unit.mk

.PHONY: all
all: place-top

# ----------------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------------

ENGINE_LEFS  := $(KIT_TECH_LEF) $(KIT_CELL_LEF)
TOP_LEFS     := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF) $(ENGINE_VIEW_LEF)
SYNC_FIRST   := u_reset_core.stage1* u_axil.u_reset_*.stage1* u_axil.u_sync_*.stage1*

FLOORPLAN_ENGINE = python3 scripts/check_floorplan.py --level engine --def $(1) \
	$(foreach lef,$(ENGINE_LEFS),--lef $(lef)) \
	$(foreach file,$(wildcard flow/trg_engine/*.tcl),--settings $(file))
FLOORPLAN_TOP = python3 scripts/check_floorplan.py --level top --def $(1) \
	$(foreach lef,$(TOP_LEFS),--lef $(lef)) --engine-def $(BUILD)/trg_engine/place.def \
	$(foreach file,$(wildcard flow/trg_top/*.tcl),--settings $(file))
# $(call SCAN_TOP,NETLIST[,PARTITION_NETLIST])
SCAN_TOP = python3 scripts/check_scan.py --netlist $(1) --chains 8 \
	--partition $(or $(2),$(ENGINE_BUILD)/final.v) --partition-chains 2 \
	$(foreach pattern,$(SYNC_FIRST),--sync-first '$(pattern)') \
	$(foreach lef,$(KIT_CELL_LEF) $(SRAM_LEF) $(ENGINE_VIEW_LEF),--lef $(lef))

.PHONY: check-floorplan check-scan check-faults

check-floorplan: $(ENGINE_PLACE) $(TOP_PLACE)
	$(call FLOORPLAN_ENGINE,$(BUILD)/trg_engine/place.def)
	$(call FLOORPLAN_TOP,$(BUILD)/trg_top/place.def)

# The routed netlists that the hand-off copies
check-scan: $(ENGINE_BUILD)/final.v $(TOP_BUILD)/final.v
	python3 scripts/check_scan.py --netlist $(ENGINE_BUILD)/final.v --chains 2 --lef $(KIT_CELL_LEF)
	$(call SCAN_TOP,$(TOP_BUILD)/final.v)

# Each own check must fail on a deliberately damaged copy
check-faults: $(ENGINE_PLACE) $(TOP_PLACE) $(ENGINE_BUILD)/final.v $(TOP_BUILD)/final.v
	@mkdir -p $(BUILD)/faults
	python3 tests/cases/floorplan_fault.py $(BUILD)/trg_top/place.def $(BUILD)/faults/place.def
	@if $(call FLOORPLAN_TOP,$(BUILD)/faults/place.def) > $(BUILD)/faults/floorplan.log 2>&1; then \
		echo "check_floorplan.py passed a damaged floorplan"; exit 1; fi
	@grep FAIL $(BUILD)/faults/floorplan.log
	python3 tests/cases/scan_fault.py $(TOP_BUILD)/final.v $(BUILD)/faults/final.v
	@if $(call SCAN_TOP,$(BUILD)/faults/final.v) > $(BUILD)/faults/scan.log 2>&1; then \
		echo "check_scan.py passed a broken chain"; exit 1; fi
	@grep -i "fault\|error\|no chain\|broken" $(BUILD)/faults/scan.log | head -3
	python3 tests/cases/scan_fault.py $(ENGINE_BUILD)/final.v $(BUILD)/faults/trg_engine_final.v
	@if $(call SCAN_TOP,$(TOP_BUILD)/final.v,$(BUILD)/faults/trg_engine_final.v) > $(BUILD)/faults/scan_partition.log 2>&1; then \
		echo "check_scan.py passed a broken chain in the partition"; exit 1; fi
	@grep -E "^FAIL  trg_engine: chain [01] broken" $(BUILD)/faults/scan_partition.log
	sed -E 's/^(setup WNS ss \(ns\) +).*/\1-0.100/' $(BUILD)/trg_engine/place.summary.txt > $(BUILD)/faults/place.summary.txt
	@if python3 scripts/check_slack.py trg_engine $(BUILD)/faults/place.summary.txt > $(BUILD)/faults/slack.log 2>&1; then \
		echo "check_slack.py passed a negative slack"; exit 1; fi
	@grep FAIL $(BUILD)/faults/slack.log

.PHONY: check-slack
check-slack: $(BUILD)/trg_engine/final.odb $(BUILD)/trg_top/final.odb
	python3 scripts/check_slack.py trg_engine $(BUILD)/trg_engine/final.summary.txt
	python3 scripts/check_slack.py trg_top $(BUILD)/trg_top/final.summary.txt

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# The stamp of flow/stage.mk on a two-step chain: a touched input must
# rebuild nothing, and an input rewritten to the same first line must not
# rebuild the copy. The faults target runs the same steps on a chain that
# goes by modification time, which must fail at the touch.

STAMP_CHECK := $(MAKE) --no-print-directory -f tests/cases/stamp/Makefile check

.PHONY: check-stamps check-stamps-faults

check-stamps:
	@$(STAMP_CHECK) STAMP_WORK=$(BUILD)/stamp_case

check-stamps-faults:
	@mkdir -p $(BUILD)/faults
	@if $(STAMP_CHECK) STAMP_WORK=$(BUILD)/faults/stamp_case STAMP_RULE=date > $(BUILD)/faults/stamps.log 2>&1; then \
		echo "the stamp case passed a chain that goes by date"; exit 1; fi
	@grep -F "FAIL  stamp case, input touched: ran 'first copy', expected ''" $(BUILD)/faults/stamps.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks and the layout flow are independent, so .ci/run lets
# make run them side by side.

SIGNOFF     := signoff
SIGNOFF_OUT := $(BUILD)/signoff

# --record stores the run's figures in runs/signoff.csv
SIGNOFF_FLAGS ?=
CI_TOOLS    := $(SIGNOFF) $(SYNTH) $(PNR) $(SIM) $(EQUIV) verilator openroad

.PHONY: ci ci-tools ci-function ci-mutants ci-flow ci-eco1-sources ci-function-eco1 ci-mutants-eco1 ci-flow-eco1
.PHONY: ci-function-b2 ci-flow-b2 ci-eco2-sources ci-function-eco2 ci-mutants-eco2 ci-flow-eco2 ci-g125

ci: ci-function ci-mutants ci-flow ci-function-eco1 ci-mutants-eco1 ci-flow-eco1 ci-function-b2 ci-flow-b2 \
	ci-function-eco2 ci-mutants-eco2 ci-flow-eco2 ci-g125 ci-b3 ci-function-eco3 ci-flow-eco3

ci-tools:
	@for tool in $(CI_TOOLS); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

ci-function: ci-tools sram-views
	$(SIGNOFF) run signoff/trg_top.toml $(IR_NO_LAYOUT) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/trg_top.function
	$(SIGNOFF) run signoff/trg_engine.toml $(IR_NO_LAYOUT) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/trg_engine.function
	$(MAKE) bench-seeds-ci
	$(MAKE) range-unit range-unit-faults

ci-mutants: ci-function
	$(SIGNOFF) run signoff/trg_engine.toml $(IR_NO_LAYOUT) --only mutants --out $(SIGNOFF_OUT)/trg_engine.mutants
	$(SIGNOFF) run signoff/trg_top.toml $(IR_NO_LAYOUT) --only mutants --out $(SIGNOFF_OUT)/trg_top.mutants
	$(MAKE) engine-unit engine-unit-faults

ci-flow: ci-tools sram-views
	$(MAKE) final-engine abstract-engine final-top
	$(MAKE) early-engine early-top equiv-engine equiv-top
	$(MAKE) check-floorplan check-scan check-slack check-faults handoff-faults
	$(MAKE) scan-shift xcheck checks-faults
	$(MAKE) flat-timing flat-timing-faults
	$(MAKE) idle-power idle-power-faults
	$(MAKE) power-sources power-sources-faults
	$(SIGNOFF) run signoff/trg_engine.toml --only macros,grid,routing,antenna --out $(SIGNOFF_OUT)/trg_engine.layout
	$(SIGNOFF) run signoff/trg_top.toml --only macros,grid,routing,antenna --out $(SIGNOFF_OUT)/trg_top.layout

# The ECO top follows the 1.0 levels in each of the two lanes. Its patched
# sources are written once, ahead of both, because the lanes would else
# rewrite them under each other.
ci-eco1-sources: ci-tools sram-views
	$(MAKE) eco1-sources synth-eco1

ci-function-eco1: ci-mutants ci-eco1-sources
	$(SIGNOFF) run signoff/$(ECO1).toml $(IR_NO_LAYOUT) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$(ECO1).function
	$(MAKE) bench-seeds-ci-eco1

ci-mutants-eco1: ci-function-eco1
	$(SIGNOFF) run signoff/$(ECO1).toml $(IR_NO_LAYOUT) --only mutants --out $(SIGNOFF_OUT)/$(ECO1).mutants

ci-flow-eco1: ci-flow ci-eco1-sources
	$(if $(ECO1_LAYOUT),$(MAKE) $(ECO1_LAYOUT))
	$(if $(ECO1_EQUIV),$(MAKE) $(ECO1_EQUIV))
	$(MAKE) -k check-floorplan-eco1 check-scan-eco1 scan-shift-eco1 xcheck-eco1 eco1-checks-faults ir-sum-faults
	$(MAKE) flat-timing-eco1
	$(MAKE) idle-power-eco1
	$(MAKE) power-sources-eco1
	$(SIGNOFF) run signoff/$(ECO1).toml --only macros,grid,routing,antenna --out $(SIGNOFF_OUT)/$(ECO1).layout

# The second base follows the ECO top in each lane, since it takes the ECO's
# patched sources. CI builds both of its levels to the routed layout.
ci-function-b2: ci-mutants-eco1
	$(MAKE) b2-sources
	$(SIGNOFF) run signoff/$(ENGINE_B2).toml $(IR_NO_LAYOUT) --only lock,design --out $(SIGNOFF_OUT)/$(ENGINE_B2).function
	$(SIGNOFF) run signoff/$(TOP_B2).toml $(IR_NO_LAYOUT) --only lock,design --out $(SIGNOFF_OUT)/$(TOP_B2).function

ci-flow-b2: ci-flow-eco1
	$(MAKE) final-engine-b2 abstract-engine-b2 final-top-b2
	$(MAKE) equiv-engine-b2 equiv-top-b2
	$(MAKE) -k check-floorplan-b2 check-scan-b2 check-slack-b2 check-spares-b2 scan-shift-b2 xcheck-b2 b2-checks-faults
	$(MAKE) flat-timing-b2
	$(MAKE) idle-power-b2
	$(MAKE) power-sources-b2 eco1-spare-map
	$(SIGNOFF) run signoff/$(ENGINE_B2).toml --only macros,grid,routing,antenna --out $(SIGNOFF_OUT)/$(ENGINE_B2).layout
	$(SIGNOFF) run signoff/$(TOP_B2).toml --only macros,grid,routing,antenna --out $(SIGNOFF_OUT)/$(TOP_B2).layout

# ECO 2 follows the second base in each lane: its sources take both patches,
# and its layout starts from the routed second-base top.
ci-eco2-sources: ci-eco1-sources
	$(MAKE) eco2-sources synth-eco2

ci-function-eco2: ci-function-b2 ci-eco2-sources
	$(SIGNOFF) run signoff/$(ECO2).toml $(IR_NO_LAYOUT) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$(ECO2).function
	$(MAKE) bench-eco2

ci-mutants-eco2: ci-function-eco2
	$(SIGNOFF) run signoff/$(ECO2).toml $(IR_NO_LAYOUT) --only mutants --out $(SIGNOFF_OUT)/$(ECO2).mutants

ci-flow-eco2: ci-flow-b2 ci-eco2-sources
	$(MAKE) final-eco2 equiv-eco2 power-sources-eco2
	$(MAKE) -k check-floorplan-eco2 check-scan-eco2 check-slack-eco2 check-spares-eco2 eco2-masks \
		scan-shift-eco2 xcheck-eco2 eco2-checks-faults
	$(MAKE) flat-timing-eco2
	$(MAKE) idle-power-eco2
	$(SIGNOFF) run signoff/$(ECO2).toml --only frozen,macros,grid,routing,antenna --out $(SIGNOFF_OUT)/$(ECO2).layout

# The speed grade is a third lane: its sources, layouts and checks take
# nothing that the other lanes build.
ci-g125: ci-tools sram-views
	$(MAKE) g125-sources g125-released-sources
	$(MAKE) check-bench-additive-g125 check-bench-additive-g125-faults
	$(SIGNOFF) run signoff/$(G125_ENGINE).toml $(IR_NO_LAYOUT) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$(G125_ENGINE).function
	$(SIGNOFF) run signoff/$(G125_TOP).toml $(IR_NO_LAYOUT) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$(G125_TOP).function
	$(MAKE) bench-g125 bench-extended-g125 bench-sim-g125 bench-sim-extended-g125 bench-extra-g125
	$(MAKE) -j4 bench-extra-g125-faults
	$(MAKE) final-engine-g125 abstract-engine-g125 final-top-g125
	$(MAKE) early-engine-g125 early-top-g125 equiv-engine-g125 equiv-top-g125
	$(MAKE) -k check-classes-g125 check-floorplan-g125 check-scan-g125 check-slack-g125 check-spares-g125 \
		scan-shift-g125 xcheck-g125 sram-nets-g125 g125-checks-faults
	$(MAKE) flat-timing-g125
	$(MAKE) idle-power-g125
	$(MAKE) power-sources-g125
	$(SIGNOFF) run signoff/$(G125_ENGINE).toml --only macros,grid,routing,antenna --out $(SIGNOFF_OUT)/$(G125_ENGINE).layout
	$(SIGNOFF) run signoff/$(G125_TOP).toml --only macros,grid,routing,antenna --out $(SIGNOFF_OUT)/$(G125_TOP).layout

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# Generates the small picture in runs/ that the README shows.

.PHONY: runs-picture
runs-picture: picture-top
	convert $(TOP_BUILD)/final.png -resize 800x -colors 64 runs/trg_top_route.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from the RTL to GDS, the sign-off command on the partition and
# then on the top, and the project's own scripts for what the command does
# not measure. The ECO top follows in the same order once the 1.0 levels are
# done, since it starts from the routed 1.0 top, then the second base, since
# it starts from the ECO's patched sources, ECO 2 on the second base, the
# speed grade, ECO 3 on the ECO 2 and grade tops, and the third base last.
# When a layout cannot be built, nothing of it is judged and the run fails.
# One whole sign-off runs at a time.

.PHONY: signoff own-checks
signoff: final-engine abstract-engine final-top power-sources
	@status=0; \
	$(MAKE) own-checks || status=1; \
	$(SIGNOFF) run signoff/trg_engine.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/trg_engine || status=1; \
	$(SIGNOFF) run signoff/trg_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/trg_top || status=1; \
	$(MAKE) flat-timing FLAT_PARASITICS=signoff || status=1; \
	$(MAKE) ir-positions || status=1; \
	$(MAKE) ir-sum || status=1; \
	if $(MAKE) eco1-sources synth-eco1 $(ECO1_LAYOUT) power-sources-eco1; then \
		$(SIGNOFF) run signoff/$(ECO1).toml $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF) || status=1; \
		$(MAKE) own-checks-eco1 || status=1; \
		$(MAKE) flat-timing-eco1 FLAT_PARASITICS=signoff || status=1; \
		$(MAKE) ir-positions-eco1 || status=1; \
		$(MAKE) ir-sum-eco1 || status=1; \
		$(MAKE) figures-eco1 || status=1; \
	else \
		echo "signoff: the $(ECO1) layout was not built, so it is not judged"; status=1; \
	fi; \
	if $(MAKE) b2-sources final-engine-b2 abstract-engine-b2 final-top-b2 power-sources-b2; then \
		$(SIGNOFF) run signoff/$(ENGINE_B2).toml $(SIGNOFF_FLAGS) --out $(B2_SIGNOFF_ENGINE) || status=1; \
		$(SIGNOFF) run signoff/$(TOP_B2).toml $(SIGNOFF_FLAGS) --out $(B2_SIGNOFF_TOP) || status=1; \
		$(MAKE) own-checks-b2 || status=1; \
		$(MAKE) flat-timing-b2 FLAT_PARASITICS=signoff || status=1; \
		$(MAKE) ir-positions-b2 || status=1; \
		$(MAKE) ir-sum-b2 || status=1; \
		$(MAKE) eco1-spare-map || status=1; \
		$(MAKE) figures-b2 || status=1; \
	else \
		echo "signoff: the second base was not built, so it is not judged"; status=1; \
	fi; \
	if $(MAKE) eco2-sources synth-eco2 $(ECO2_LAYOUT) power-sources-eco2; then \
		$(SIGNOFF) run signoff/$(ECO2).toml $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF) || status=1; \
		$(MAKE) own-checks-eco2 || status=1; \
		$(MAKE) flat-timing-eco2 FLAT_PARASITICS=signoff || status=1; \
		$(MAKE) ir-sum-eco2 || status=1; \
		$(MAKE) figures-eco2 || status=1; \
	else \
		echo "signoff: the $(ECO2) layout was not built, so it is not judged"; status=1; \
	fi; \
	$(MAKE) signoff-g125 || status=1; \
	$(MAKE) signoff-eco3 || status=1; \
	$(MAKE) signoff-b3 || status=1; \
	exit $$status

.PHONY: signoff-g125
signoff-g125:
	@status=0; \
	if $(MAKE) g125-sources final-engine-g125 abstract-engine-g125 final-top-g125 power-sources-g125; then \
		$(SIGNOFF) run signoff/$(G125_ENGINE).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(G125_ENGINE) || status=1; \
		$(SIGNOFF) run signoff/$(G125_TOP).toml $(SIGNOFF_FLAGS) --out $(G125_SIGNOFF_TOP) || status=1; \
		$(MAKE) own-checks-g125 check-classes-g125 || status=1; \
		$(MAKE) flat-timing-g125 FLAT_PARASITICS=signoff || status=1; \
		$(MAKE) ir-positions-g125 || status=1; \
		$(MAKE) ir-sum-g125 || status=1; \
		$(MAKE) figures-g125 || status=1; \
	else \
		echo "signoff: the speed grade was not built, so it is not judged"; status=1; \
	fi; \
	exit $$status

own-checks: final-engine abstract-engine final-top
	@status=0; \
	$(MAKE) check-floorplan check-scan check-slack scan-shift xcheck || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) idle-power || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# ECO 1 top
# ----------------------------------------------------------------------------

include flow/eco1_checks.mk
include flow/b2_checks.mk
include flow/eco2_checks.mk
include flow/g125_checks.mk
include flow/b3_checks.mk
include flow/eco3_checks.mk
