# ============================================================================
# tools.mk: tool commands, versions and thread counts
# ============================================================================

THREADS ?= 4

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck

# ----------------------------------------------------------------------------
# Command lines
# ----------------------------------------------------------------------------

SYNTH_CMD := $(SYNTH) tools/synth.tcl
SYNTH_REF := $(SYNTH) ref --threads $(THREADS)
PNR_CMD   := $(PNR) -exit -no_init -no_splash -threads $(THREADS)
SIM_CMD   := $(SIM) sim --threads $(THREADS)
EQUIV_CMD := $(EQUIV) --config

# ----------------------------------------------------------------------------
# Synthesis of one level
# ----------------------------------------------------------------------------
# $(call run_synthesis,TOP,RTL_FILES,SDC,LIBERTY,LEF,BLACKBOXES,OUT_DIR)
# LIBERTY names the cells' slow corner first and the macros' views after it,
# because the first file sets the time unit.

define run_synthesis
mkdir -p $(7) && start=$$(date +%s) && \
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_INCLUDE='$(RTL_INCLUDE)' \
SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' SYNTH_LEFS='$(5)' SYNTH_BLACKBOXES='$(6)' \
SYNTH_OUT='$(7)' THREADS=$(THREADS) \
$(SYNTH_CMD) > $(7)/synth.log 2>&1 || { tail -30 $(7)/synth.log; exit 1; }; \
echo "synthesis $$(( $$(date +%s) - start )) s" > $(7)/time.txt; \
cat $(7)/summary.txt $(7)/time.txt
endef

# ----------------------------------------------------------------------------
# Equivalence of a level's netlist with its RTL
# ----------------------------------------------------------------------------
# $(call run_equivalence,TOP,RTL_FILES,NETLIST,STAGES_DIR,LIBERTY,BLACKBOXES,WORK_DIR,CLOCKS,CONSTANTS,DROPPED)
# CONSTANTS holds input=value words, such as scan_en=0 once scan is stitched.
# DROPPED names outputs that only the stitched netlist drives (scan_out):
# they are taken off the reference and off the copy of the netlist.
# The checker refuses inputs in its working folder and any path through a
# symbolic link, so it runs in the real folder with its inputs one level down.

define run_equivalence
rm -rf $(7) && mkdir -p $(7)/in
cp $(3) $(7)/in/netlist.v
cp -r $(4) $(7)/in/stages
$(if $(10),python3 tools/equiv/drop_ports.py $(7)/in/netlist.v $(1) $(10))
$(SYNTH_REF) --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) $(foreach port,$(10),--remove-port $(port)) \
	-I $(RTL_INCLUDE) --findings $(7)/in/findings.txt -o $(7)/in/reference.v $(2) \
	> $(7)/reference.log 2>&1 || { tail -30 $(7)/reference.log; exit 1; }
sh tools/equiv/job.sh '$(1)' '$(5)' '$(8)' '$(9)' $(THREADS) $(7)/in/findings.txt > $(7)/job.yaml
cd $$(realpath $(7)) && $(EQUIV_CMD) job.yaml > equiv.log 2>&1; \
	status=$$?; tail -20 equiv.log; \
	if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# The checker's exit status for a difference that it found. A damaged input
# must end with it, since no answer (2) or a refused input (3 to 5) shows no
# difference.
EQUIV_DIFFERENT := 1

# ----------------------------------------------------------------------------
# Router hooks of the engine
# ----------------------------------------------------------------------------
# The engine's layout stages take the router's own commands and options from
# this file.

export PNR_HOOKS := tools/pnr_hooks.tcl

# ----------------------------------------------------------------------------
# Short self-checking simulations
# ----------------------------------------------------------------------------
# $(call run_simulation,BENCH,FILES,OPTIONS,LOG,PASS_TEXT)
# Four states from X with a fixed seed. A run passes only when it exits 0
# and its log holds the bench's own PASS_TEXT, so a bench that stops early,
# crashes or runs past SIM_TIMEOUT seconds fails. SIM_NETLIST is added for
# netlists: the kit's functional cell models with zero delay and no timing.

SIM_TIMEOUT := 300
SIM_OPTIONS := --timescale 1ns/1ps --seed 1
SIM_NETLIST := -DFUNCTIONAL -DUNIT_DELAY= -nospecify

define run_simulation
mkdir -p $(dir $(4)) && start=$$(date +%s); \
timeout $(SIM_TIMEOUT) $(SIM_CMD) $(SIM_OPTIONS) --top $(1) $(3) $(2) > $(4) 2>&1; \
status=$$?; \
grep -v 'warning: a port without net type' $(4) | grep -v '^poppy: warning: .* more like'; \
echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s, log $(4)"; \
if [ $$status -eq 124 ]; then echo "$(1): stopped after $(SIM_TIMEOUT) s"; exit 1; fi; \
if [ $$status -ne 0 ]; then exit 1; fi; \
grep -q '$(5)' $(4) || { echo "$(1): no pass line in the log"; exit 1; }
endef

# $(call sim_fixed_start,MODULE,VALUE)
# MODULE and everything below it start with every bit at VALUE (0 or 1)
# instead of X. sim_random_start in activity.mk draws the bits instead.
sim_fixed_start = --two-state=$(2) --two-state-module $(1) --two-state-fast

# ----------------------------------------------------------------------------
# Router hooks of the top level
# ----------------------------------------------------------------------------
# The top's layout stages take the router's own commands from this file.

export TOP_PNR_HOOKS := tools/pnr_top_hooks.tcl

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The router times both levels flat, one session for each mode and corner.
# It reads a block's parasitics by read_spef -path only with the hierarchy
# linked (link_design -hier).

FLAT_TIMING_CMD := $(PNR_CMD)
