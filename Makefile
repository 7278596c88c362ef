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
