# LAYOUT FLOW
# Every stage restarts only when the content of its inputs changes: each one hangs on a stamp of their hashes.

FLOW_DIR ?= build/ixora_pru
THREADS ?= 8
CPUS ?= 0-$(shell expr $(THREADS) - 1)
PINNED := taskset -c $(CPUS)
STAMP := scripts/content_stamp.sh
RTL_LIST ?= $(FLOW_DIR)/rtl.f
export FLOW_DIR THREADS

SYNTH_NETLIST := $(FLOW_DIR)/synth/ixora_pru.v
FLOORPLAN_DB := $(FLOW_DIR)/floorplan.odb
GLOBAL_PLACE_DB := $(FLOW_DIR)/global_place.odb
PLACE_DB := $(FLOW_DIR)/place.odb
PIN_ORDER := $(FLOW_DIR)/north_pins.txt
export PIN_ORDER

FLOORPLAN_SCRIPTS := flow/config.tcl flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/config.tcl flow/setup.tcl flow/scan.tcl

.PHONY: synth floorplan global-place place ci-flow check-floorplan bumps FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
global-place: $(GLOBAL_PLACE_DB)
place: $(PLACE_DB)

# SOURCES
$(FLOW_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/design_files.py design.json > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(PIN_ORDER): $(FLOW_DIR)/stamps/pin_order.sum
	$(PYTHON) scripts/north_pin_order.py $@

# STAMPS
$(FLOW_DIR)/stamps/pin_order.sum: FORCE
	@$(STAMP) $@ scripts/north_pin_order.py

$(FLOW_DIR)/stamps/synth.sum: $(RTL_LIST) FORCE
	@$(STAMP) $@ $(RTL_LIST) $$(cat $(RTL_LIST)) tools/synth.tcl constraints/func.sdc

$(FLOW_DIR)/stamps/floorplan.sum: $(SYNTH_NETLIST) $(PIN_ORDER) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(PIN_ORDER) $(FLOORPLAN_SCRIPTS) constraints/func.sdc

$(FLOW_DIR)/stamps/global_place.sum: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOW_DIR)/floorplan.def $(PLACE_SCRIPTS) flow/place.tcl constraints/func.sdc

$(FLOW_DIR)/stamps/place.sum: $(GLOBAL_PLACE_DB) FORCE
	@$(STAMP) $@ $(FLOW_DIR)/global_place.def $(PLACE_SCRIPTS) flow/place_detail.tcl constraints/func.sdc

# POWER FEEDS
bumps: $(FLOW_DIR)/power_sources.toml
$(FLOW_DIR)/power_sources.toml: $(FLOORPLAN_DB) scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(FLOW_DIR)/floorplan.def $@ $(FLOW_DIR)/reports/bump_feeds.rpt

# CI
check-floorplan: $(GLOBAL_PLACE_DB)
	openroad -exit -no_init scripts/check_floorplan.tcl

ci-flow: $(GLOBAL_PLACE_DB) $(FLOW_DIR)/power_sources.toml
	signoff run signoff/ixora_pru.toml --early $(FLOW_DIR)/global_place.def --out build/signoff/ixora_pru.ci
	$(MAKE) equivalence check-floorplan
