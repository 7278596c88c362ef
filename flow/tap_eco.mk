# TAP TEST ENABLE ECO
# A functional change on the routed release 2.0 database. The patch in eco/ changes copies of the RTL and the
# testbench under build/eco, which are synthesized for the equivalence check; the layout keeps every cell of
# release 2.0 and ties low the test enables of the gates whose flops are all off the scan chains.

ECO_PATCH := eco/tap_test_enable.patch
ECO_DIR := build/eco
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH := $(ECO_DIR)/synth/ixora_pru.v
TAP_ECO_PLAN := $(FLOW_DIR)/tap_eco_plan.txt
TAP_ECO_DB := $(FLOW_DIR)/tap_eco.odb
TAP_ECO_GDS := $(FLOW_DIR)/tap_eco.gds
export TAP_ECO_PLAN

.PHONY: eco-sources eco-synth tap-eco check-base
tap-eco: $(TAP_ECO_GDS)

# The base must be release 2.0's layout bit for bit: the hash is that of final.def in the release run
RELEASE20_DEF_SHA256 := cff7940223a0e1f0bd355f6593a7061c85f3649f922f9c32c9aab15fadcd63a5

check-base: $(FINAL_DB)
	echo "$(RELEASE20_DEF_SHA256)  $(FLOW_DIR)/final.def" | sha256sum --check

# PATCHED COPY AND ITS SYNTHESIS
eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) scripts/eco_sources.py FORCE
	$(PYTHON) scripts/eco_sources.py --patch $(ECO_PATCH) --out $(ECO_DIR)

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_DIR) RTL_LIST=$(ECO_DIR)/files.f

# GATES TO TIE
# The gate check's rule applied to the release 2.0 netlist, which the check itself fails
$(TAP_ECO_PLAN): $(FINAL_DB) checks/gate_test_enables.py checks/scan_chains.py checks/netlist.py
	$(PYTHON) checks/gate_test_enables.py $(FLOW_DIR)/final.v --report $(FLOW_DIR)/reports/tap_eco_gates.txt \
	  --rule-out $@.new > $(FLOW_DIR)/reports/tap_eco_audit.txt; \
	  cat $(FLOW_DIR)/reports/tap_eco_audit.txt; grep -q "^GATES " $(FLOW_DIR)/reports/tap_eco_audit.txt
	cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(FLOW_DIR)/stamps/tap_eco.sum: $(TAP_ECO_PLAN) FORCE
	@$(STAMP) $@ $(FLOW_DIR)/stamps/final.sum $(FLOW_DIR)/final.def $(TAP_ECO_PLAN) flow/config.tcl flow/setup.tcl flow/tap_eco.tcl

# GDS
$(TAP_ECO_GDS): $(TAP_ECO_DB) scripts/stream_gds.py
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(FLOW_DIR)/tap_eco.def --top ixora_pru --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(CELL_GDS) --black-box fakeram_256x128 fakeram_256x64 --output $@.new > $(FLOW_DIR)/logs/tap_eco_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/tap_eco_gds.log; exit 1; }
	mv $@.new $@
	tail -1 $(FLOW_DIR)/logs/tap_eco_gds.log
