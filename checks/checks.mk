# PROJECT CHECKS
# The netlist and layout default to the latest stage that the flow has written
CHECKS_DIR := build/checks
CHECK_THREADS ?= 4
CHECK_STAGES := final route cts place global_place
CHECK_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(FLOW_DIR)/$(stage).v)))
CHECK_DEF ?= $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(FLOW_DIR)/$(stage).def)))
CHECK_RUN ?= $(CHECKS_DIR)/$(basename $(notdir $(CHECK_NETLIST)))
CHECK_BREAK ?=
STDCELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
NETLIST_SIM_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(CHECK_THREADS)

# a testbench log passes with BENCH PASS and no BENCH FAIL
check_passed = { grep -h "BENCH FAIL" $(1) | head -20; grep -q "^BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1) && echo "$(1): pass"; }

.PHONY: check-scan check-bist check-targets ir-report checks checks-bad
.PHONY: check-scan-hops-bad check-scan-bad check-reset-bad check-bist-bad check-targets-bad ir-report-bad ir-view-bad
.PHONY: views-check views-check-bad check-sync check-sync-bad check-scan-hops check-gates check-gates-bad tap-shift-bad
.PHONY: check-scan-tap-bad

checks: check-scan check-reset check-bist check-targets

# SIMULATION INPUTS
$(CELL_MODELS): checks/cell_models.py
	$(PYTHON) checks/cell_models.py $(STDCELL_DIR) $@

$(CHECK_RUN)/netlist.v: $(CHECK_NETLIST) checks/sim_netlist.py FORCE
	@test -n "$(CHECK_NETLIST)" || { echo "checks: no netlist of the flow in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(@D)
	$(PYTHON) checks/sim_netlist.py $(CHECK_NETLIST) $@.$$$$.new $(CHECK_BREAK); \
	  status=$$?; cmp -s $@.$$$$.new $@ && rm -f $@.$$$$.new || mv $@.$$$$.new $@; exit $$status

$(CHECK_RUN)/probes/flops.svh $(CHECK_RUN)/probes/macros.svh &: $(CHECK_RUN)/netlist.v checks/netlist_probes.py
	@mkdir -p $(CHECK_RUN)/probes
	$(PYTHON) checks/netlist_probes.py $< $(CHECK_RUN)/probes/flops.svh $(CHECK_RUN)/probes/macros.svh

# SCAN SHIFT
$(CHECK_RUN)/scan/chains.txt: $(CHECK_RUN)/netlist.v checks/scan_chains.py checks/netlist.py
	@mkdir -p $(@D)
	set -o pipefail; $(PYTHON) checks/scan_chains.py $< $@.new | tee $(@D)/chains.log
	mv $@.new $@

# The TAP is read through the top-level testbench's driver while the chains shift
SCAN_BENCH := tb/pru_tap_driver.sv tests/netlist/scan_tb.sv

$(CHECK_RUN)/scan/obj/Vscan_tb: $(CHECK_RUN)/netlist.v $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_BENCH)
	$(VERILATOR) $(NETLIST_SIM_FLAGS) --top-module scan_tb -Mdir $(@D) $(CELL_MODELS) $(MACRO_MODELS) $< \
	  $(SCAN_BENCH) > $(CHECK_RUN)/scan/build.log 2>&1 || { tail -20 $(CHECK_RUN)/scan/build.log; exit 1; }

check-scan: $(CHECK_RUN)/scan/chains.txt $(CHECK_RUN)/scan/obj/Vscan_tb
	$(CHECK_RUN)/scan/obj/Vscan_tb +chains=$< +verilator+rand+reset+2 > $(CHECK_RUN)/scan/run.log 2>&1; \
	  grep -h -E "^(chain|tap:)" $(CHECK_RUN)/scan/run.log; $(call check_passed,$(CHECK_RUN)/scan/run.log)

# MEMORY BIST THROUGH THE TAP
$(CHECK_RUN)/bist/obj/Vbist_tb: $(CHECK_RUN)/netlist.v $(CHECK_RUN)/probes/macros.svh $(CELL_MODELS) $(MACRO_MODELS) tests/netlist/bist_tb.sv
	@mkdir -p $(CHECK_RUN)/bist
	$(VERILATOR) $(NETLIST_SIM_FLAGS) --top-module bist_tb -Mdir $(@D) -I$(CHECK_RUN)/probes $(CELL_MODELS) $(MACRO_MODELS) $< \
	  tests/netlist/bist_tb.sv > $(CHECK_RUN)/bist/build.log 2>&1 || { tail -20 $(CHECK_RUN)/bist/build.log; exit 1; }

check-bist: $(CHECK_RUN)/bist/obj/Vbist_tb
	$< +verilator+rand+reset+2 > $(CHECK_RUN)/bist/run.log 2>&1; \
	  grep -h "BIST_STATUS" $(CHECK_RUN)/bist/run.log; $(call check_passed,$(CHECK_RUN)/bist/run.log)

# LAYOUT TARGETS
# Clock figures are taken only from a layout with a tree
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64,$(PLATFORM_LEF)/$(lef).lef)
CHECK_FLOORPLAN_DEF ?= $(FLOW_DIR)/floorplan.def
CHECK_TARGETS_DIR ?= $(CHECKS_DIR)/targets
# A sign-off run of the same DEF, whose extracted SS parasitics then time the clock arrivals
CLOCK_SPEF_RUN ?=

check-targets:
	@test -n "$(CHECK_DEF)" || { echo "check-targets: no layout of the flow in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(CHECK_TARGETS_DIR)
	@spef=""; \
	if [ -n "$(CLOCK_SPEF_RUN)" ]; then \
	  $(PYTHON) -c 'import hashlib, json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	    sys.exit(0 if inputs.get(sys.argv[2]) == hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest() else 1)' \
	    $(CLOCK_SPEF_RUN)/report.json $(CHECK_DEF) \
	    || { echo "check-targets: $(CLOCK_SPEF_RUN) did not judge $(CHECK_DEF)"; exit 1; }; \
	  spef=$(CLOCK_SPEF_RUN)/parasitics/SS.spef; \
	  test -s $$spef || { echo "check-targets: no SS parasitics in $(CLOCK_SPEF_RUN)"; exit 1; }; \
	fi; \
	clock_report=""; \
	if grep -q -m1 "clknet_" $(CHECK_DEF); then \
	  SPEF=$$spef DEF=$(CHECK_DEF) openroad -exit -no_init -no_splash checks/port_clocks.tcl > $(CHECK_TARGETS_DIR)/port_clocks.log 2>&1 \
	    || { tail -20 $(CHECK_TARGETS_DIR)/port_clocks.log; exit 1; }; \
	  grep -E "^(parasitics|registers|mean_ps|min_ps|max_ps|port_registers|port_min_ps|port_max_ps|worst|gates|macro_gates|gate_registers_max|gates_outside|outside|depth_min|depth_max) " \
	    $(CHECK_TARGETS_DIR)/port_clocks.log > $(CHECK_TARGETS_DIR)/port_clocks.txt; \
	  clock_report="--clock-report $(CHECK_TARGETS_DIR)/port_clocks.txt"; \
	fi; \
	$(PYTHON) checks/targets.py --floorplan $(CHECK_FLOORPLAN_DEF) --layout $(CHECK_DEF) --lef $(CHECK_LEFS) \
	  --pin-order $(PIN_ORDER) --sources $(FLOW_DIR)/power_sources.toml --flow-config flow/config.tcl $$clock_report \
	  | tee $(CHECK_TARGETS_DIR)/targets.log; exit $${PIPESTATUS[0]}

# SYNCHRONIZER STAGES
# Every stage of every synchronizer and what it drives. A stage fails when its D is not the previous stage's
# QN, or when it lies ahead of the synchronizer's output and reaches a pin outside it
CHECK_SYNC_DIR ?= $(CHECKS_DIR)/sync
CHECK_SYNC_DESIGN ?= design.json

check-sync:
	@test -n "$(CHECK_NETLIST)" || { echo "check-sync: no netlist of the flow in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(CHECK_SYNC_DIR)
	$(PYTHON) checks/sync_stages.py $(CHECK_NETLIST) --design $(CHECK_SYNC_DESIGN) --report $(CHECK_SYNC_DIR)/stages.txt

# CLOCK GATE TEST ENABLES
# Every gate whose flops are all off the scan chains has its test enable tied low, and every other gate,
# those of the macros included, takes it from the scan_en tree
CHECK_GATES_DIR ?= $(CHECKS_DIR)/gates

check-gates:
	@test -n "$(CHECK_NETLIST)" || { echo "check-gates: no netlist of the flow in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(CHECK_GATES_DIR)
	$(PYTHON) checks/gate_test_enables.py $(CHECK_NETLIST) --report $(CHECK_GATES_DIR)/gates.txt

# SCAN HOPS BETWEEN GATED SUBTREES
# Hold at FF in shift mode at each scan input whose previous flop hangs under another clock gate, on the
# extracted wires of the sign-off run in SIGNOFF_RUN
CHECK_HOPS_DIR ?= $(CHECKS_DIR)/hops
CHECK_HOPS_EXTRA ?=

check-scan-hops:
	@test -n "$(CHECK_NETLIST)" || { echo "check-scan-hops: no netlist of the flow in $(FLOW_DIR)"; exit 1; }
	@test -f $(SIGNOFF_RUN)/parasitics/FF.spef || { echo "check-scan-hops: no FF parasitics in $(SIGNOFF_RUN)"; exit 1; }
	@mkdir -p $(CHECK_HOPS_DIR)/liberty
	cd checks && $(PYTHON) scan_hops.py pins $(abspath $(CHECK_NETLIST)) $(abspath $(CHECK_HOPS_DIR))/pins.txt
	$(PYTHON) checks/scan_hops.py libraries $(FLOW_HOME)/platforms/asap7/lib/NLDM $(CHECK_HOPS_DIR)/liberty
	NETLIST=$(CHECK_NETLIST) SPEF=$(SIGNOFF_RUN)/parasitics/FF.spef PINS=$(CHECK_HOPS_DIR)/pins.txt $(CHECK_HOPS_EXTRA) \
	  LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM SEQUENTIAL_DIR=$(CHECK_HOPS_DIR)/liberty \
	  sta -no_splash -exit checks/scan_hops.tcl > $(CHECK_HOPS_DIR)/timing.log 2>&1 \
	  || { tail -20 $(CHECK_HOPS_DIR)/timing.log; exit 1; }
	$(PYTHON) checks/scan_hops.py report $(CHECK_HOPS_DIR)/timing.log $(CHECK_HOPS_DIR)/pins.txt

# IR DROP REPORT
# From the ir output of the whole sign-off run in SIGNOFF_RUN
CHECK_IR_DIR ?= $(CHECKS_DIR)/ir

ir-report:
	$(PYTHON) checks/ir_report.py --signoff $(SIGNOFF_RUN) --sources $(FLOW_DIR)/power_sources.toml \
	  --limits signoff/ixora_pru.limits.toml --out $(CHECK_IR_DIR)

# HAND-OFF VIEWS READ BACK
# Each view is read in a fresh session as chip integration will, and compared with the views' layout, the
# block's own port timing at each corner and the source constraints
VIEWS_CHECK_DIR ?= $(FLOW_DIR)/views
VIEWS_CHECK_LEF ?=
VIEWS_CHECK_ONLY ?=
VIEWS_CHECK_REPORT ?= $(VIEWS_CHECK_DIR)/readback.txt

views-check: views
	$(PYTHON) checks/views_readback.py --views $(VIEWS_DIR) --def $(FLOW_DIR)/$(VIEW_LAYOUT).def --sources $(FLOW_DIR)/power_sources.toml \
	  --constraints constraints --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --jobs $(CHECK_THREADS) \
	  $(if $(VIEWS_CHECK_LEF),--lef $(VIEWS_CHECK_LEF)) $(foreach part,$(VIEWS_CHECK_ONLY),--only $(part)) \
	  --report $(VIEWS_CHECK_REPORT)

# BAD INPUTS
# Each of these runs its check on a copy with one fault put in on purpose, and is expected to fail
check-scan-bad:
	$(MAKE) --no-print-directory check-scan CHECK_RUN=$(CHECKS_DIR)/bad-scan \
	  CHECK_BREAK="--tie 'u_loader.config_beat[1]/SE'"

check-bist-bad:
	$(MAKE) --no-print-directory check-bist CHECK_RUN=$(CHECKS_DIR)/bad-bist \
	  CHECK_BREAK="--tie 'u_set_b.g_bank[2].u_sram.u_macro/clk'"


# 40 ps more hold uncertainty than the specification's 10 ps, which the hops' margin cannot take
check-scan-hops-bad:
	$(MAKE) --no-print-directory check-scan-hops CHECK_HOPS_DIR=$(CHECKS_DIR)/bad-hops CHECK_HOPS_EXTRA=EXTRA_HOLD_PS=40

check-targets-bad:
	@mkdir -p $(CHECKS_DIR)/bad-targets
	$(PYTHON) checks/move_pin.py $(CHECK_DEF) $(CHECKS_DIR)/bad-targets/layout.def status_busy status_done
	$(MAKE) --no-print-directory check-targets CHECK_DEF=$(CHECKS_DIR)/bad-targets/layout.def CHECK_TARGETS_DIR=$(CHECKS_DIR)/bad-targets

# north pin status_busy moved onto status_done in a copy of the abstract
views-check-bad: views
	@mkdir -p $(CHECKS_DIR)/bad-views
	$(PYTHON) checks/move_lef_pin.py $(VIEWS_DIR)/ixora_pru.lef $(CHECKS_DIR)/bad-views/ixora_pru.lef status_busy status_done
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_LEF=$(CHECKS_DIR)/bad-views/ixora_pru.lef VIEWS_CHECK_ONLY=lef \
	  VIEWS_CHECK_REPORT=$(CHECKS_DIR)/bad-views/readback.txt

# Release 1.1 synthesized from its own commit, with an inverter or a reset gate between the stages of every
# synchronizer. The rule succeeds only when the check fails there for that reason.
RELEASE11_COMMIT := 7aa24a4
RELEASE11_DIR := build/release11

$(RELEASE11_DIR)/files.f: FORCE
	rm -rf $(RELEASE11_DIR)/rtl && mkdir -p $(RELEASE11_DIR)
	git archive $(RELEASE11_COMMIT) rtl design.json | tar -x -C $(RELEASE11_DIR)
	$(PYTHON) scripts/design_files.py $(RELEASE11_DIR)/design.json | sed 's|^|$(RELEASE11_DIR)/|' > $@.new
	cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

check-sync-bad: $(RELEASE11_DIR)/files.f
	$(MAKE) --no-print-directory synth FLOW_DIR=$(RELEASE11_DIR) RTL_LIST=$<
	! $(MAKE) --no-print-directory check-sync CHECK_NETLIST=$(RELEASE11_DIR)/synth/ixora_pru.v \
	  CHECK_SYNC_DESIGN=$(RELEASE11_DIR)/design.json CHECK_SYNC_DIR=$(CHECKS_DIR)/bad-sync
	grep "^FAIL u_bist_link.u_trst_sync stage 2 (q) D is not stage 1 QN, through INV" $(CHECKS_DIR)/bad-sync/stages.txt
	grep "^FAIL u_reset_sync stage 3 (rst_n) D is not stage 2 QN, through INV" $(CHECKS_DIR)/bad-sync/stages.txt

# A copy of the final netlist whose two TAP gates take scan_en as their test enable again, as in release 2.0
BAD_GATES_DIR := $(CHECKS_DIR)/bad-gates
BAD_GATES_NETLIST := $(BAD_GATES_DIR)/final.v
BAD_GATES_EDIT := import re, sys; text = open(sys.argv[1]).read(); \
  text, count = re.subn(r"(\\u_tap\.u_(upper|middle)_gate\.u_icg\s*\([^;]*?)\.SE\([^)]*\)", r"\1.SE(scan_en)", text); \
  count == 2 or sys.exit(f"bad gates: {count} TAP gates found, expected 2"); open(sys.argv[2], "w").write(text)

$(BAD_GATES_NETLIST): $(FINAL_DB)
	@mkdir -p $(@D)
	$(PYTHON) -c '$(BAD_GATES_EDIT)' $(FLOW_DIR)/final.v $@

# The rule succeeds only when the check fails there, on both TAP gates
check-gates-bad: $(BAD_GATES_NETLIST)
	! $(MAKE) --no-print-directory check-gates CHECK_NETLIST=$(BAD_GATES_NETLIST) CHECK_GATES_DIR=$(BAD_GATES_DIR)
	grep "^u_tap.u_upper_gate.u_icg .* FAIL$$" $(BAD_GATES_DIR)/gates.txt
	grep "^u_tap.u_middle_gate.u_icg .* FAIL$$" $(BAD_GATES_DIR)/gates.txt

# The testbench's TAP run in shift mode on a copy of the RTL whose TAP gates take scan_en again, and on the
# netlist copy above. The rule succeeds only when both runs fail at the shift-mode accesses. The RTL starts
# from zeros as in sign-off's bench, and the netlist from random flops as in its gate-level runs.
TAP_SHIFT_DIR := $(CHECKS_DIR)/tap-shift-bad
TAP_SHIFT_QUERY := import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
  print(" ".join(bench["files"]) if sys.argv[2] == "files" else [run for run in bench["plusargs"] if "tap_shift" in run][0])
TAP_SHIFT_BENCH := $(shell $(PYTHON) -c '$(TAP_SHIFT_QUERY)' design.json files)
TAP_SHIFT_RTL := $(TAP_SHIFT_DIR)/rtl/pru_tap.sv
TAP_SHIFT_EDIT := import sys; text = open(sys.argv[1]).read(); count = text.count(".test_enable(1'\''b0)"); \
  count == 2 or sys.exit(f"tap-shift-bad: {count} tied test enables in pru_tap, expected 2"); \
  open(sys.argv[2], "w").write(text.replace(".test_enable(1'\''b0)", ".test_enable(scan_en)"))

tap-shift-bad: $(TAP_SHIFT_DIR)/rtl/obj/bench $(TAP_SHIFT_DIR)/netlist/obj/bench
	plusargs="$$($(PYTHON) -c '$(TAP_SHIFT_QUERY)' design.json plusargs)"; \
	for design in rtl netlist; do \
	  start=$$([ $$design = netlist ] && echo +verilator+rand+reset+2); \
	  $(TAP_SHIFT_DIR)/$$design/obj/bench +verilator+seed+1 $$start $$plusargs +period_ns=$(GATE_DUTY_PERIOD_NS) \
	    > $(TAP_SHIFT_DIR)/$$design/run.log 2>&1; \
	  grep -m3 "tap shift" $(TAP_SHIFT_DIR)/$$design/run.log; \
	  if grep -q "^BENCH PASS" $(TAP_SHIFT_DIR)/$$design/run.log || ! grep -q "BENCH FAIL tap shift" $(TAP_SHIFT_DIR)/$$design/run.log; then \
	    tail -3 $(TAP_SHIFT_DIR)/$$design/run.log; \
	    echo "tap-shift-bad: the $$design with scan_en on the TAP gates did not fail at the shift-mode accesses"; exit 1; \
	  fi; \
	  echo "tap-shift-bad: the $$design with scan_en on the TAP gates fails the shift-mode TAP test, as it must"; \
	done

$(TAP_SHIFT_RTL): rtl/pru_tap.sv
	@mkdir -p $(@D)
	$(PYTHON) -c '$(TAP_SHIFT_EDIT)' $< $@

$(TAP_SHIFT_DIR)/rtl/obj/bench: $(TAP_SHIFT_RTL) $(GATE_DUTY_RTL) $(GATE_DUTY_MODELS) $(TAP_SHIFT_BENCH)
	$(VERILATOR) $(GATE_DUTY_FLAGS) --top-module ixora_pru_tb -Mdir $(@D) -o bench -Itb -Irtl \
	  $(GATE_DUTY_MODELS) $(filter-out rtl/pru_tap.sv,$(GATE_DUTY_RTL)) $(TAP_SHIFT_RTL) $(TAP_SHIFT_BENCH) \
	  > $(TAP_SHIFT_DIR)/rtl/build.log 2>&1 || { tail -20 $(TAP_SHIFT_DIR)/rtl/build.log; exit 1; }

$(TAP_SHIFT_DIR)/netlist/obj/bench: $(TAP_SHIFT_DIR)/netlist/netlist.v $(CELL_MODELS) $(MACRO_MODELS) $(TAP_SHIFT_BENCH)
	$(VERILATOR) $(NETLIST_SIM_FLAGS) -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -Wno-MODDUP \
	  --top-module ixora_pru_tb -Mdir $(@D) -o bench -Itb $(CELL_MODELS) $(MACRO_MODELS) \
	  $(TAP_SHIFT_DIR)/netlist/netlist.v $(TAP_SHIFT_BENCH) > $(TAP_SHIFT_DIR)/netlist/build.log 2>&1 \
	  || { tail -20 $(TAP_SHIFT_DIR)/netlist/build.log; exit 1; }

$(TAP_SHIFT_DIR)/netlist/netlist.v: $(BAD_GATES_NETLIST) checks/sim_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) checks/sim_netlist.py $(BAD_GATES_NETLIST) $@.new
	cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# The scan check on a copy of the netlist that check-scan reads, with the same TAP gate change. The rule
# succeeds only when all 16 chains still pass and the TAP reads through Pause-DR fail, since the TAP is on
# no chain.
BAD_SCAN_TAP_DIR := $(CHECKS_DIR)/bad-scan-tap

check-scan-tap-bad:
	@test -n "$(CHECK_NETLIST)" || { echo "check-scan-tap-bad: no netlist of the flow in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(BAD_SCAN_TAP_DIR)
	$(PYTHON) -c '$(BAD_GATES_EDIT)' $(CHECK_NETLIST) $(BAD_SCAN_TAP_DIR)/final.v
	! $(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(BAD_SCAN_TAP_DIR)/final.v CHECK_RUN=$(BAD_SCAN_TAP_DIR)
	test $$(grep -c "^chain .* bits through" $(BAD_SCAN_TAP_DIR)/scan/run.log) -eq 16
	grep "^BENCH FAIL tap: IDCODE through Pause-DR (3 cycles after bits 1, 16) read 0x" $(BAD_SCAN_TAP_DIR)/scan/run.log

ir-report-bad:
	$(MAKE) --no-print-directory ir-report SIGNOFF_RUN=$(CHECKS_DIR)/bad-ir/missing CHECK_IR_DIR=$(CHECKS_DIR)/bad-ir

# The IR view on a run whose report.json has lost its power figures
BAD_IR_VIEW := $(CHECKS_DIR)/bad-ir-view

ir-view-bad:
	@rm -rf $(BAD_IR_VIEW) && mkdir -p $(BAD_IR_VIEW)/run
	ln -s $(abspath $(SIGNOFF_RUN))/ir $(abspath $(SIGNOFF_RUN))/power $(BAD_IR_VIEW)/run/
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"] = {name: value for name, value in report["figures"].items() if not name.endswith("power_mw")}; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_RUN)/report.json $(BAD_IR_VIEW)/run/report.json
	$(MAKE) --no-print-directory $(BAD_IR_VIEW)/ixora_pru_ir.rst VIEWS_DIR=$(BAD_IR_VIEW) SIGNOFF_RUN=$(BAD_IR_VIEW)/run

# ACCUMULATOR EQUIVALENCE
# The release 1.1 array is taken from its commit with its modules renamed,
# and bounded model checking compares it with the working copy at each lane
# count of ACC_EQUIV_LANES, one task of the proof each. The package and the
# clock gate must be the same in both releases. The proof reads the copies
# from build/checks, where this rule writes them.
ACC_EQUIV_DIR := $(CHECKS_DIR)/accumulator_equivalence
ACC_EQUIV_RELEASE := 7aa24a4
ACC_EQUIV_LANES ?= 4 6

.PHONY: accumulator-equivalence accumulator-equivalence-copies

accumulator-equivalence: $(foreach lanes,$(ACC_EQUIV_LANES),accumulator-equivalence-$(lanes))

accumulator-equivalence-copies:
	@rm -rf $(ACC_EQUIV_DIR)/release11 && mkdir -p $(ACC_EQUIV_DIR)/release11
	git show $(ACC_EQUIV_RELEASE):rtl/pru_accumulator.sv \
	  | sed -e 's/\bpru_accumulator\b/pru_accumulator_r11/' -e 's/\bpru_acc_lane\b/pru_acc_lane_r11/' \
	  >$(ACC_EQUIV_DIR)/release11/pru_accumulator_r11.sv
	git show $(ACC_EQUIV_RELEASE):rtl/pru_acc_lane.sv | sed -e 's/\bpru_acc_lane\b/pru_acc_lane_r11/' \
	  >$(ACC_EQUIV_DIR)/release11/pru_acc_lane_r11.sv
	for name in pru_pkg pru_clock_gate; do \
	  git show $(ACC_EQUIV_RELEASE):rtl/$$name.sv | cmp -s - rtl/$$name.sv \
	    || { echo "accumulator-equivalence: rtl/$$name.sv differs from release 1.1"; exit 1; }; \
	done

# sby exits 0 only on PASS, so a counterexample, an undecided step or a time-out fails the rule
accumulator-equivalence-%: accumulator-equivalence-copies
	rm -rf $(ACC_EQUIV_DIR)/bmc_$*
	cd checks/accumulator_equivalence && TMPDIR=/tmp sby -f -d $(abspath $(ACC_EQUIV_DIR))/bmc_$* accumulator.sby lanes$*
	grep -h "summary: engine_0 (abc bmc3)\|DONE" $(ACC_EQUIV_DIR)/bmc_$*/logfile.txt

-include tools/checks.mk

# CLOCK GATE DUTY
# The top-level testbench's workload run with every clock gate's enable traced on the root clock
GATE_DUTY_DIR := build/duty
GATE_DUTY_PERIOD_NS ?= 1.0
GATE_DUTY_TRACE := $(GATE_DUTY_DIR)/gate_duty.trace
GATE_DUTY_RTL := $(shell $(PYTHON) scripts/design_files.py design.json)
GATE_DUTY_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/AO22x2_ASAP7_75t_L.v tb/models/INVx2_ASAP7_75t_L.v $(MACRO_MODELS)
GATE_DUTY_BENCH := tb/pru_tb_pkg.sv $(filter-out tb/pru_tb_pkg.sv,$(wildcard tb/*.sv))
# The model is compiled at -O0 because on one thread that takes a minute against six at -O1, for a run of 15 s
# instead of 2 s
GATE_DUTY_FLAGS := --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"

.PHONY: gate-duty gate-duty-bad

$(GATE_DUTY_DIR)/obj/bench: design.json $(GATE_DUTY_RTL) $(GATE_DUTY_MODELS) $(GATE_DUTY_BENCH) tests/duty/gate_duty.sv
	@mkdir -p $(GATE_DUTY_DIR)
	$(VERILATOR) $(GATE_DUTY_FLAGS) --top-module ixora_pru_tb -Mdir $(@D) -o bench -Itb -Irtl $(GATE_DUTY_MODELS) \
	  $(GATE_DUTY_RTL) $(GATE_DUTY_BENCH) tests/duty/gate_duty.sv \
	  > $(GATE_DUTY_DIR)/build.log 2>&1 || { tail -20 $(GATE_DUTY_DIR)/build.log; exit 1; }

gate-duty: $(GATE_DUTY_DIR)/obj/bench
	rm -f $(GATE_DUTY_TRACE) $(GATE_DUTY_DIR)/run.log $(GATE_DUTY_DIR)/gate_duty.txt
	$< +verilator+seed+1 +test=workload +period_ns=$(GATE_DUTY_PERIOD_NS) +gate_duty=$(GATE_DUTY_TRACE) \
	  > $(GATE_DUTY_DIR)/run.log 2>&1 || { tail -20 $(GATE_DUTY_DIR)/run.log; exit 1; }
	$(PYTHON) checks/gate_duty.py --trace $(GATE_DUTY_TRACE) --log $(GATE_DUTY_DIR)/run.log --out $(GATE_DUTY_DIR)/gate_duty.txt

# The trace cut to its first half, so the final edge counts are lost, is expected to fail
gate-duty-bad: gate-duty
	@mkdir -p $(GATE_DUTY_DIR)/bad
	head -n $$(( $$(wc -l < $(GATE_DUTY_TRACE)) / 2 )) $(GATE_DUTY_TRACE) > $(GATE_DUTY_DIR)/bad/gate_duty.trace
	$(PYTHON) checks/gate_duty.py --trace $(GATE_DUTY_DIR)/bad/gate_duty.trace --log $(GATE_DUTY_DIR)/run.log \
	  --out $(GATE_DUTY_DIR)/bad/gate_duty.txt
