# ============================================================================
# b3_patch.mk: the third base's strip patch, proved equal to its RTL
# ============================================================================
# The third base takes release 1.3's sources (rtl/ with ECO 1's and ECO 2's
# patches) and one structural patch of rtl/trg_word.v, base/b3/rtl.patch,
# which reduces the bank's read-out words per routing strip.

B3_PATCH          := base/b3/rtl.patch
B3_PATCH_BUILD    := $(BUILD)/b3_patch
B3_PATCH_FILE     := rtl/trg_word.v
B3_PATCH_BASE     := eco/eco1/rtl.patch eco/eco2/rtl.patch
B3_PATCH_MODULES  := rtl/trg_word.v rtl/trg_sram.v
B3_PATCH_CLOCKS   := recognizer_clk table_clk
B3_PATCH_SDC      := $(B3_PATCH_BUILD)/trg_word.sdc
B3_PATCH_REF      := $(B3_PATCH_BUILD)/reference/src
B3_PATCH_NET      := $(B3_PATCH_BUILD)/patched/synth/netlist.v

.PHONY: equiv-patch-b3 equiv-patch-b3-faults strip-groups-b3

# ----------------------------------------------------------------------------
# Source copies
# ----------------------------------------------------------------------------
# $(call b3_patch_copy,FOLDER,PATCHES)
# A fresh copy of rtl/ with the patches applied in order and without fuzz.

define b3_patch_copy
rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/ && \
for file in $(2); do \
	patch -p1 --forward --no-backup-if-mismatch -s -F 0 -d $(1) < $$file \
		|| { echo "$$file does not apply"; rm -rf $(1); exit 1; }; \
done
endef

# $(call b3_patch_only_word,PATCHED_FOLDER)
# The patched copy may differ from the reference in rtl/trg_word.v alone:
# any other file changed, added or removed fails the copy.
define b3_patch_only_word
changes=$$(diff -rq $(B3_PATCH_REF) $(1) | sed 's|$(B3_PATCH_REF)/||; s|$(1)/||g'); \
if [ "$$changes" != "Files $(B3_PATCH_FILE) and $(B3_PATCH_FILE) differ" ]; then \
	echo "b3 patch: the change is not rtl/trg_word.v alone:"; echo "$$changes"; \
	rm -rf $(1); exit 1; \
fi
endef

$(eval $(call stamp,$(B3_PATCH_BUILD)/reference/sources.stamp,$(wildcard rtl/*) $(B3_PATCH_BASE),patch -p1 -F 0))

$(B3_PATCH_REF)/$(B3_PATCH_FILE): $(B3_PATCH_BUILD)/reference/sources.stamp
	@echo "[b3 patch] reference sources"
	@$(call b3_patch_copy,$(B3_PATCH_REF),$(B3_PATCH_BASE))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Both clocks are gated from the top's clk and run at its period. The ports
# carry no budget, because this netlist serves only the proof and the strip
# report, and the top's synthesis times the same paths.

B3_PATCH_PERIOD := 9.259
B3_PATCH_SDC_LINES := \
	'\# trg_word.sdc: written by flow/b3_patch.mk for the strip patch' \
	'create_clock -name recognizer_clk -period $(B3_PATCH_PERIOD) [get_ports recognizer_clk]' \
	'create_clock -name table_clk -period $(B3_PATCH_PERIOD) [get_ports table_clk]' \
	'set_clock_uncertainty -setup 0.3 [all_clocks]' \
	'set_clock_uncertainty -hold 0.05 [all_clocks]' \
	'set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]' \
	'set_load 0.020 [all_outputs]' \
	'set_max_transition 1.5 [current_design]'

$(B3_PATCH_SDC): flow/b3_patch.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(B3_PATCH_SDC_LINES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ----------------------------------------------------------------------------
# Patched copy and its synthesis
# ----------------------------------------------------------------------------
# $(call b3_patch_case,NAME,PATCH)
# The copy of case NAME takes both ECO patches and PATCH, and must differ
# from the reference in rtl/trg_word.v alone. Its trg_word is synthesized
# with the SRAM macros as cells of their Liberty.

define b3_patch_case
$(call stamp,$(B3_PATCH_BUILD)/$(1)/sources.stamp,$(wildcard rtl/*) $(B3_PATCH_BASE) $(2),patch -p1 -F 0)

$(B3_PATCH_BUILD)/$(1)/src/$(B3_PATCH_FILE): $(B3_PATCH_BUILD)/$(1)/sources.stamp $(B3_PATCH_REF)/$(B3_PATCH_FILE)
	@echo "[b3 patch] $(1) sources"
	@$$(call b3_patch_copy,$(B3_PATCH_BUILD)/$(1)/src,$(B3_PATCH_BASE) $(2))
	@$$(call b3_patch_only_word,$(B3_PATCH_BUILD)/$(1)/src)

$(call stamp,$(B3_PATCH_BUILD)/$(1)/synth.stamp,$(B3_PATCH_BUILD)/$(1)/sources.stamp $(B3_PATCH_SDC) $(SRAM_LIB) $(SRAM_LEF) tools/synth.tcl,$(SYNTH_CMD) $(KIT_LIB_ss) $(B3_PATCH_MODULES))

$(B3_PATCH_BUILD)/$(1)/synth/netlist.v: private RTL_INCLUDE := $(B3_PATCH_BUILD)/$(1)/src/rtl
$(B3_PATCH_BUILD)/$(1)/synth/netlist.v: $(B3_PATCH_BUILD)/$(1)/synth.stamp $(B3_PATCH_BUILD)/$(1)/src/$(B3_PATCH_FILE)
	@echo "[b3 patch] $(1) synthesis"
	@$$(call run_synthesis,trg_word,$(addprefix $(B3_PATCH_BUILD)/$(1)/src/,$(B3_PATCH_MODULES)),$(B3_PATCH_SDC),$(KIT_LIB_ss) $(SRAM_LIB),$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(SRAM_LEF),,$(B3_PATCH_BUILD)/$(1)/synth)
endef

$(eval $(call b3_patch_case,patched,$(B3_PATCH)))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call b3_patch_proof,NAME)
# The netlist of case NAME against the unpatched reference RTL, both clocks
# listed. The checker refuses paths through the build link, so the SRAM view
# is named by its real path.

b3_patch_proof = $(call run_equivalence,trg_word,$(addprefix $(B3_PATCH_REF)/,$(B3_PATCH_MODULES)),$(B3_PATCH_BUILD)/$(1)/synth/netlist.v,$(B3_PATCH_BUILD)/$(1)/synth/stages,$(KIT_LIB_ss) $(realpath $(SRAM_LIB)),,$(B3_PATCH_BUILD)/$(1)/equiv,$(B3_PATCH_CLOCKS),,)

equiv-patch-b3: private RTL_INCLUDE := $(B3_PATCH_REF)/rtl
equiv-patch-b3: $(B3_PATCH_NET) $(B3_PATCH_REF)/$(B3_PATCH_FILE) $(SRAM_LIB)
	$(call b3_patch_proof,patched)

# ----------------------------------------------------------------------------
# Damaged patches
# ----------------------------------------------------------------------------
# Each is written from base/b3/rtl.patch by one sed edit. read_strip reads
# macros 6 and 7 from strip 2's word and match_strip leaves macro 7's port 0
# registers out of strip 4: both proofs must end with a difference. touch
# also changes a comment of rtl/trg_top.v, and its copy must be refused.

B3_PATCH_FAULTS          := read_strip match_strip
B3_PATCH_SED_read_strip  := /2.b11/s/strip_read_4/strip_read_2/
B3_PATCH_SED_match_strip := s/(strip == 4) ? 7/(strip == 4) ? 6/
B3_PATCH_SED_touch       := s|// Recognizers|// Recognizers and tables|

define b3_patch_fault
$(call stamp,$(B3_PATCH_BUILD)/faults/$(1).stamp,$(B3_PATCH),$(B3_PATCH_SED_$(1)))

$(B3_PATCH_BUILD)/faults/$(1).patch: $(B3_PATCH_BUILD)/faults/$(1).stamp
	@sed -e '$(B3_PATCH_SED_$(1))' $(B3_PATCH) > $$@.new
	@if cmp -s $(B3_PATCH) $$@.new; then echo "$(1): the edit left the patch unchanged"; exit 1; fi
	@mv -f $$@.new $$@

$(call b3_patch_case,faults/$(1),$(B3_PATCH_BUILD)/faults/$(1).patch)
endef

$(foreach fault,$(B3_PATCH_FAULTS),$(eval $(call b3_patch_fault,$(fault))))

$(eval $(call stamp,$(B3_PATCH_BUILD)/faults/touch.stamp,$(B3_PATCH) rtl/trg_top.v,$(B3_PATCH_SED_touch)))

$(B3_PATCH_BUILD)/faults/touch.patch: $(B3_PATCH_BUILD)/faults/touch.stamp
	@sed -e '$(B3_PATCH_SED_touch)' rtl/trg_top.v > $@.top
	@{ cat $(B3_PATCH); echo 'diff -ruN a/rtl/trg_top.v b/rtl/trg_top.v'; \
		diff -u --label a/rtl/trg_top.v --label b/rtl/trg_top.v rtl/trg_top.v $@.top; } > $@.new; \
	status=$$?; rm -f $@.top; \
	if [ $$status -ne 1 ]; then echo "touch: rtl/trg_top.v unchanged"; exit 1; fi
	@mv -f $@.new $@

$(eval $(call b3_patch_case,faults/touch,$(B3_PATCH_BUILD)/faults/touch.patch))

# The proof of one damaged patch, which must fail
B3_PATCH_FAULT_PROOFS := $(foreach fault,$(B3_PATCH_FAULTS),equiv-patch-b3-fault-$(fault))

.PHONY: $(B3_PATCH_FAULT_PROOFS)
$(B3_PATCH_FAULT_PROOFS): equiv-patch-b3-fault-%: \
		$(B3_PATCH_BUILD)/faults/%/synth/netlist.v \
		$(B3_PATCH_REF)/$(B3_PATCH_FILE) $(SRAM_LIB)
	$(call b3_patch_proof,faults/$*)

equiv-patch-b3-faults: $(B3_PATCH_BUILD)/faults/touch.patch $(B3_PATCH_REF)/$(B3_PATCH_FILE)
	@log=$(B3_PATCH_BUILD)/faults/touch.log; \
	if $(MAKE) --no-print-directory $(B3_PATCH_BUILD)/faults/touch/src/$(B3_PATCH_FILE) > $$log 2>&1; then \
		echo "touch: a patch of rtl/trg_top.v was taken"; exit 1; fi; \
	grep -q 'not rtl/trg_word.v alone' $$log || { cat $$log; exit 1; }; \
	echo "touch: refused"
	@for fault in $(B3_PATCH_FAULTS); do \
		log=$(B3_PATCH_BUILD)/faults/$$fault.log; \
		if $(MAKE) --no-print-directory equiv-patch-b3-fault-$$fault > $$log 2>&1; then \
			echo "$$fault: the damaged patch was proved equal"; exit 1; fi; \
		grep -q "equivalence: exit $(EQUIV_DIFFERENT)," $$log || { tail -20 $$log; exit 1; }; \
		echo "$$fault: difference found"; \
	done

# ----------------------------------------------------------------------------
# Strip grouping
# ----------------------------------------------------------------------------
# Informational: how many per-strip words the netlist keeps as nets

strip-groups-b3: $(B3_PATCH_NET) scripts/strip_groups.py
	python3 scripts/strip_groups.py $(B3_PATCH_NET) $(KIT_LIB_ss) $(SRAM_LIB)
