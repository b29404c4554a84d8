# ============================================================================
# Makefile: build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := all

BUILD        := build
THREADS      ?= 4
NUM_PAIRS_VH := rtl/trg_params.vh

include tools/tools.mk
-include tb/bench.mk
include flow/engine.mk
include flow/top.mk

.PHONY: all
all: place-top
