# ============================================================================
# Makefile: content stamps on a two-step chain of small files
# ============================================================================
# Run from the project's root: make -f tests/cases/stamp/Makefile check

STAMP_CASE := $(lastword $(MAKEFILE_LIST))

SHELL := /bin/bash

include flow/stage.mk

STAMP_WORK ?= $(BUILD)/stamp_case
STAMP_RULE ?= content

# ----------------------------------------------------------------------------
# Chain
# ----------------------------------------------------------------------------
# first.txt is the first line of input.txt, and copy.txt a copy of it. Each
# recipe notes its run in runs.txt. STAMP_RULE=date gives the same chain by
# modification time, which check must refuse.

ifeq ($(STAMP_RULE),date)

$(STAMP_WORK)/first.txt: $(STAMP_WORK)/input.txt
	@head -1 $< > $@
	@echo first >> $(STAMP_WORK)/runs.txt

$(STAMP_WORK)/copy.txt: $(STAMP_WORK)/first.txt
	@cp $< $@
	@echo copy >> $(STAMP_WORK)/runs.txt

else

$(eval $(call stamp,$(STAMP_WORK)/first.stamp,$(STAMP_WORK)/input.txt,head -1))

$(STAMP_WORK)/first.txt: $(STAMP_WORK)/first.stamp
	@head -1 $(STAMP_WORK)/input.txt > $@
	@echo first >> $(STAMP_WORK)/runs.txt

$(eval $(call stamp,$(STAMP_WORK)/copy.stamp,$(STAMP_WORK)/first.txt,cp))

$(STAMP_WORK)/copy.txt: $(STAMP_WORK)/copy.stamp
	@cp $(STAMP_WORK)/first.txt $@
	@echo copy >> $(STAMP_WORK)/runs.txt

endif

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# Before each step every file of the case is dated a minute back, so that
# the input is the newest file whatever the clock's resolution. Each step
# names the recipes that must run, in order.

CASE_MAKE := $(MAKE) --no-print-directory -f $(STAMP_CASE) STAMP_WORK=$(STAMP_WORK) STAMP_RULE=$(STAMP_RULE)

.PHONY: check

check:
	@rm -rf $(STAMP_WORK) && mkdir -p $(STAMP_WORK)
	@step() { \
		touch -d "@$$(( $$(date +%s) - 60 ))" $(STAMP_WORK)/*; \
		eval "$$2"; \
		: > $(STAMP_WORK)/runs.txt; \
		$(CASE_MAKE) $(STAMP_WORK)/copy.txt || { echo "FAIL  stamp case, $$1: make stopped"; exit 1; }; \
		ran=$$(paste -sd ' ' $(STAMP_WORK)/runs.txt); \
		if [ "$$ran" != "$$3" ]; then \
			echo "FAIL  stamp case, $$1: ran '$$ran', expected '$$3'"; exit 1; \
		fi; \
		echo "pass  stamp case, $$1: ran '$$ran'"; \
	}; \
	printf 'a\n1\n' > $(STAMP_WORK)/input.txt; \
	step "first build" ":" "first copy"; \
	step "nothing changed" ":" ""; \
	step "input touched" "touch $(STAMP_WORK)/input.txt" ""; \
	step "second line changed" "printf 'a\n2\n' > $(STAMP_WORK)/input.txt" "first"; \
	step "first line changed" "printf 'b\n2\n' > $(STAMP_WORK)/input.txt" "first copy"; \
	[ "$$(cat $(STAMP_WORK)/copy.txt)" = b ] || { echo "FAIL  stamp case: copy.txt holds '$$(cat $(STAMP_WORK)/copy.txt)', not 'b'"; exit 1; }; \
	echo "PASS  stamp case: 5 steps"
