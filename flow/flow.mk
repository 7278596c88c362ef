# LAYOUT FLOW
# Each layout stage from synthesis to the ECO restarts only when the content of its inputs changes, because it
# hangs on a stamp of their hashes. A stage's stamp takes in the one before it, because the database carries
# settings, such as nets held from repair, that its DEF does not show. The GDS, views and bump feeds follow file times.

FLOW_DIR ?= build/ixora_pru
PYTHON ?= python3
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
CTS_DB := $(FLOW_DIR)/cts.odb
ROUTE_DB := $(FLOW_DIR)/route.odb
FINAL_DB := $(FLOW_DIR)/final.odb
FINAL_GDS := $(FLOW_DIR)/final.gds
VIEWS_DIR := $(FLOW_DIR)/views
PIN_ORDER := $(FLOW_DIR)/north_pins.txt
export PIN_ORDER

FLOORPLAN_SCRIPTS := flow/config.tcl flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl flow/port_strip.tcl
PLACE_SCRIPTS := flow/config.tcl flow/setup.tcl flow/scan.tcl flow/gates.tcl

.PHONY: synth floorplan global-place place cts route final eco views signoff ci-flow check-floorplan check-floorplan-final check-floorplan-bad bumps FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
global-place: $(GLOBAL_PLACE_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_GDS)
eco: $(FLOW_DIR)/eco.odb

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
	@$(STAMP) $@ $(FLOW_DIR)/stamps/floorplan.sum $(FLOW_DIR)/floorplan.def $(PLACE_SCRIPTS) flow/place.tcl constraints/func.sdc

$(FLOW_DIR)/stamps/place.sum: $(GLOBAL_PLACE_DB) FORCE
	@$(STAMP) $@ $(FLOW_DIR)/stamps/global_place.sum $(FLOW_DIR)/global_place.def $(PLACE_SCRIPTS) flow/place_detail.tcl constraints/func.sdc

$(FLOW_DIR)/stamps/cts.sum: $(PLACE_DB) FORCE
	@$(STAMP) $@ $(FLOW_DIR)/stamps/place.sum $(FLOW_DIR)/place.def flow/config.tcl flow/setup.tcl flow/scan.tcl flow/gates.tcl flow/modes.tcl flow/cts.tcl constraints/func.sdc constraints/shift.sdc

$(FLOW_DIR)/stamps/route.sum: $(CTS_DB) FORCE
	@$(STAMP) $@ $(FLOW_DIR)/stamps/cts.sum $(FLOW_DIR)/cts.def flow/config.tcl flow/setup.tcl flow/modes.tcl flow/route.tcl $(ROUTE_HOOKS) constraints/func.sdc constraints/shift.sdc

$(FLOW_DIR)/stamps/final.sum: $(ROUTE_DB) FORCE
	@$(STAMP) $@ $(FLOW_DIR)/stamps/route.sum $(FLOW_DIR)/route.def flow/config.tcl flow/setup.tcl flow/final.tcl

$(FLOW_DIR)/stamps/eco.sum: $(FINAL_DB) FORCE
	@$(STAMP) $@ $(FLOW_DIR)/final.def flow/config.tcl flow/setup.tcl flow/modes.tcl flow/eco.tcl constraints/func.sdc constraints/shift.sdc

# GDS
# The cells' own layouts replace their LEF views, streamed with the platform's layer map. The SRAM macros
# have no layout in the platform and stay empty cells, which sign-off takes as black boxes.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS := $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(lef).lef)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FINAL_GDS): $(FINAL_DB) scripts/stream_gds.py
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(FLOW_DIR)/final.def --top ixora_pru --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(CELL_GDS) --black-box fakeram_256x128 fakeram_256x64 --output $@.new > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	mv $@.new $@
	tail -1 $(FLOW_DIR)/logs/gds.log

# HAND-OFF VIEWS
# Timing models and parasitics come one corner a session, from the layout that make signoff judges
VIEW_LAYOUT ?= final
VIEW_DB := $(FLOW_DIR)/$(VIEW_LAYOUT).odb
export VIEW_LAYOUT
VIEW_CORNERS := ss tt ff
IR_VIEW_FILES := ixora_pru_ir.rst ixora_pru_ir_vdd.png ixora_pru_ir_vss.png
VIEW_FILES := ixora_pru.gds ixora_pru.v ixora_pru.lef ixora_pru_func.sdc ixora_pru_shift.sdc ixora_pru_north_pins.txt \
  $(foreach corner,$(VIEW_CORNERS),ixora_pru_$(corner).lib ixora_pru_$(corner).spef) $(IR_VIEW_FILES)
SIGNOFF_RUN ?= build/signoff/$(if $(filter final,$(VIEW_LAYOUT)),ixora_pru,ixora_pru_$(VIEW_LAYOUT))

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	ls -l $^

# The timing models carry neither the ports' driving cells nor the on-chip-variation derates, which the SoC
# applies once at the top. The model writer derated the input arcs but not clock-to-output.
$(VIEWS_DIR)/func_models.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v -e "^set_driving_cell" -e "^set_timing_derate" $< > $@

$(VIEWS_DIR)/ixora_pru.gds: $(FLOW_DIR)/$(VIEW_LAYOUT).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/ixora_pru.v: $(VIEW_DB)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/$(VIEW_LAYOUT).v $@

$(VIEWS_DIR)/ixora_pru_north_pins.txt: $(PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/ixora_pru_%.spef: $(VIEWS_DIR)/ixora_pru_%.lib
	@test -f $@

$(VIEWS_DIR)/ixora_pru_func.sdc $(VIEWS_DIR)/ixora_pru_shift.sdc: $(VIEWS_DIR)/ixora_pru.lef
	@test -f $@

# The IR report is taken from the sign-off run of the views' DEF, and refuses a run that judged another layout
$(addprefix $(VIEWS_DIR)/,$(IR_VIEW_FILES)) &: $(SIGNOFF_RUN)/report.json $(FLOW_DIR)/power_sources.toml $(VIEW_DB) \
  signoff/ixora_pru.limits.toml checks/ir_view.py checks/ir_report.py
	$(PYTHON) checks/ir_view.py --signoff $(SIGNOFF_RUN) --sources $(FLOW_DIR)/power_sources.toml \
	  --limits signoff/ixora_pru.limits.toml --def $(FLOW_DIR)/$(VIEW_LAYOUT).def --out $(VIEWS_DIR)/ixora_pru_ir.rst

# SIGN-OFF
# Every stage to GDS, the whole sign-off and the project's own checks; a miss fails unless signoff/pending lists it
signoff:
	THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR) scripts/signoff.sh

# POWER FEEDS
bumps: $(FLOW_DIR)/power_sources.toml
$(FLOW_DIR)/power_sources.toml: $(FLOORPLAN_DB) scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(FLOW_DIR)/floorplan.def $@ $(FLOW_DIR)/reports/bump_feeds.rpt

# CI
check-floorplan: $(GLOBAL_PLACE_DB)
	openroad -exit -no_init scripts/check_floorplan.tcl

# The same check on the routed layout that CHECK_DEF names, where only the utilization is left out
check-floorplan-final: $(FINAL_DB)
	DEF=$(CHECK_DEF) ROUTED_LAYOUT=1 openroad -exit -no_init scripts/check_floorplan.tcl

# The first member of the port strip moved to the middle of the core in a copy of the placement; the check
# must fail on it
check-floorplan-bad: $(GLOBAL_PLACE_DB)
	@mkdir -p build/checks/bad-floorplan
	$(PYTHON) checks/move_inst.py $(FLOW_DIR)/global_place.def build/checks/bad-floorplan/global_place.def \
	  "$$(grep -m1 '^member ' $(FLOW_DIR)/reports/port_strip.rpt | cut -d' ' -f2)" 150000 80000
	DEF=build/checks/bad-floorplan/global_place.def openroad -exit -no_init scripts/check_floorplan.tcl

ci-flow: $(GLOBAL_PLACE_DB) $(FLOW_DIR)/power_sources.toml
	signoff run signoff/ixora_pru.toml --early $(FLOW_DIR)/global_place.def --out build/signoff/ixora_pru.ci
	$(MAKE) equivalence check-floorplan

# PICTURE
# The routed block for runs/ and the README, drawn by the open tools from the DEF of the views' layout
.PHONY: picture
picture: $(VIEW_DB)
	DEF=$(FLOW_DIR)/$(VIEW_LAYOUT).def IMAGE=$(FLOW_DIR)/route.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_image.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	convert $(FLOW_DIR)/route.png -resize 1000x -colors 64 \
	  -set comment "generated by scripts/layout_image.tcl from $(VIEW_LAYOUT).def" runs/ixora_pru_route.png
