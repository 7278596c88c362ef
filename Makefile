# Ixora-PRU block build
SHELL := /bin/bash
PYTHON ?= python3
TOP := ixora_pru
BUILD := build

.PHONY: all model cases unit ci clean

all: bench

# REFERENCE MODEL AND CASES
model:
	$(PYTHON) -m model.make_cases --out tests/cases

cases: model

# FLOW AND TOOL RULES
-include tools/tools.mk
-include flow/flow.mk
-include checks/checks.mk

# CHECKS OF EVERY LANDING
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/unit $(BUILD)/ci

# UNIT TESTS
VERILATOR ?= verilator
VFLAGS := --binary --timing -Wno-fatal --build-jobs 2
UNIT := $(BUILD)/unit

# a log passes with a BENCH PASS line and no BENCH FAIL
bench_passed = grep -q "^BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1) && echo "$(1): pass"

unit: unit-fma unit-dft unit-io unit-solver unit-solver-decode unit-projection unit-robust unit-accumulator

unit-fma:
	mkdir -p $(UNIT)/fma
	$(PYTHON) -m model.fma_vectors --out $(UNIT)/fma
	$(VERILATOR) $(VFLAGS) --top-module fma_tb -Mdir $(UNIT)/fma/obj rtl/pru_fma_lzc.sv rtl/pru_fma_multiplier.sv rtl/pru_fma.sv tests/unit/fma_tb.sv >$(UNIT)/fma/build.log
	$(UNIT)/fma/obj/Vfma_tb +vectors=$(UNIT)/fma/vectors.hex >$(UNIT)/fma/run.log
	$(call bench_passed,$(UNIT)/fma/run.log)

unit-dft:
	mkdir -p $(UNIT)/dft
	$(VERILATOR) $(VFLAGS) --timescale 1ns/1ps --top-module dft_tb -f tests/unit/dft.f -Mdir $(UNIT)/dft/obj >$(UNIT)/dft/build.log
	$(UNIT)/dft/obj/Vdft_tb >$(UNIT)/dft/run.log
	$(call bench_passed,$(UNIT)/dft/run.log)

IO_FILES := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  rtl/pru_pkg.sv rtl/pru_clock_gate.sv rtl/pru_reset_sync.sv rtl/pru_sram_256x128.sv rtl/pru_sram_256x64.sv \
  rtl/pru_stream_in.sv rtl/pru_depth_bound.sv rtl/pru_loader.sv rtl/pru_record_set.sv rtl/pru_io_record_merge.sv \
  rtl/pru_result_store.sv rtl/pru_stream_out.sv tb/pru_rtl_checks.sv tests/unit/io_tb.sv

unit-io:
	mkdir -p $(UNIT)/io
	$(PYTHON) -m model.depth_bound_vectors --out $(UNIT)/io >$(UNIT)/io/vectors.log
	$(VERILATOR) $(VFLAGS) --assert --top-module io_tb -Mdir $(UNIT)/io/obj $(IO_FILES) >$(UNIT)/io/build.log
	$(UNIT)/io/obj/Vio_tb +depth_vectors=$(UNIT)/io/depth_vectors.hex >$(UNIT)/io/run.log
	$(call bench_passed,$(UNIT)/io/run.log)

unit-solver:
	mkdir -p $(UNIT)/solver
	$(PYTHON) -m model.solver_vectors --out $(UNIT)/solver >$(UNIT)/solver/vectors.log
	$(VERILATOR) $(VFLAGS) --top-module solver_tb -f tests/unit/solver.f -Mdir $(UNIT)/solver/obj >$(UNIT)/solver/build.log
	$(UNIT)/solver/obj/Vsolver_tb +vectors=$(UNIT)/solver/vectors.hex >$(UNIT)/solver/run.log
	$(call bench_passed,$(UNIT)/solver/run.log)

# the test ROM takes the place of the microcode ROM
unit-solver-decode:
	mkdir -p $(UNIT)/solver_decode
	$(PYTHON) -m model.solver_decode_program --check --rom tests/unit/solver_decode_rom.sv --out $(UNIT)/solver_decode >$(UNIT)/solver_decode/program.log
	$(VERILATOR) $(VFLAGS) --top-module solver_decode_tb -f tests/unit/solver_decode.f -Mdir $(UNIT)/solver_decode/obj >$(UNIT)/solver_decode/build.log
	$(UNIT)/solver_decode/obj/Vsolver_decode_tb +opcodes=$(UNIT)/solver_decode/opcodes.hex >$(UNIT)/solver_decode/run.log
	$(call bench_passed,$(UNIT)/solver_decode/run.log)

# PROJECTION_LANES sets the pass control's read period, and PROJECTION_VECTORS=--any gives random bit patterns
PROJECTION_LANES ?= 8
PROJECTION_VECTORS ?=

unit-projection:
	mkdir -p $(UNIT)/projection
	$(PYTHON) -m model.projection_vectors $(PROJECTION_VECTORS) --out $(UNIT)/projection/vectors.hex >$(UNIT)/projection/vectors.log
	$(VERILATOR) $(VFLAGS) --assert -GACC_LANES=$(PROJECTION_LANES) --top-module projection_tb -f tests/unit/projection.f -Mdir $(UNIT)/projection/obj -o projection_tb >$(UNIT)/projection/build.log
	$(UNIT)/projection/obj/projection_tb +vectors=$(UNIT)/projection/vectors.hex >$(UNIT)/projection/run.log
	$(call bench_passed,$(UNIT)/projection/run.log)

unit-robust:
	mkdir -p $(UNIT)/robust
	$(PYTHON) -m model.robust_vectors --out $(UNIT)/robust >$(UNIT)/robust/vectors.log
	$(VERILATOR) $(VFLAGS) --assert --top-module robust_tb -f tests/unit/robust.f -Mdir $(UNIT)/robust/obj -o robust_tb >$(UNIT)/robust/build.log
	$(UNIT)/robust/obj/robust_tb +vectors=$(UNIT)/robust/robust_vectors.hex >$(UNIT)/robust/run.log
	$(call bench_passed,$(UNIT)/robust/run.log)

# every legal lane count
ACC_LANE_COUNTS := 4 5 6 7 8

unit-accumulator: $(foreach lanes,$(ACC_LANE_COUNTS),unit-accumulator-$(lanes))

unit-accumulator-%:
	mkdir -p $(UNIT)/accumulator
	$(PYTHON) -m model.accumulator_vectors --out $(UNIT)/accumulator --lanes $* >$(UNIT)/accumulator/vectors_$*.log
	$(VERILATOR) $(VFLAGS) --assert -GLANES=$* --top-module accumulator_tb -f tests/unit/accumulator.f -Mdir $(UNIT)/accumulator/obj$* -o accumulator_tb >$(UNIT)/accumulator/build_$*.log
	$(UNIT)/accumulator/obj$*/accumulator_tb +vectors=$(UNIT)/accumulator/accumulator_vectors_$*.hex >$(UNIT)/accumulator/run_$*.log
	$(call bench_passed,$(UNIT)/accumulator/run_$*.log)
