# Ixora-PRU block build
SHELL := /bin/bash
PYTHON ?= python3
TOP := ixora_pru
BUILD := build

.PHONY: all model cases bench unit test signoff-ci clean

all: bench

# REFERENCE MODEL AND CASES
model:
	$(PYTHON) -m model.make_cases --out tests/cases

cases: model

# FLOW AND TOOL RULES
-include tools/tools.mk
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/unit $(BUILD)/bench

# UNIT TESTS
VERILATOR ?= verilator
VFLAGS := --binary --timing -Wno-fatal --build-jobs 2
UNIT := $(BUILD)/unit

# a log passes with a BENCH PASS line and no BENCH FAIL
bench_passed = grep -q "^BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1) && echo "$(1): pass"

unit: unit-fma

unit-fma:
	mkdir -p $(UNIT)/fma
	$(PYTHON) -m model.fma_vectors --out $(UNIT)/fma
	$(VERILATOR) $(VFLAGS) --top-module fma_tb -Mdir $(UNIT)/fma/obj rtl/pru_fma_lzc.sv rtl/pru_fma_multiplier.sv rtl/pru_fma.sv tests/unit/fma_tb.sv >$(UNIT)/fma/build.log
	$(UNIT)/fma/obj/Vfma_tb +vectors=$(UNIT)/fma/vectors.hex >$(UNIT)/fma/run.log
	$(call bench_passed,$(UNIT)/fma/run.log)
