# SYNTHESIS, LAYOUT AND EQUIVALENCE RULES
# Every command that names a tool of the flow is here; flow/flow.mk holds the stages and their stamps.

FLOW_DIR ?= build/ixora_pru
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LAYOUT = $(PINNED) laypnr -exit
LOGS = $(FLOW_DIR)/logs
ROUTE_HOOKS := tools/hooks/routed_repair.tcl

# SYNTHESIS
$(FLOW_DIR)/synth/ixora_pru.v: $(FLOW_DIR)/stamps/synth.sum
	@mkdir -p $(@D) $(LOGS)
	rm -rf $(@D)/stages
	$(PINNED) gatesyn tools/synth.tcl $(@D) $(RTL_LIST) constraints/func.sdc $(THREADS) > $(LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LOGS)/synth.log; exit 1; }
	grep -E "FLOW-040" $(LOGS)/synth.log

# LAYOUT
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/stamps/floorplan.sum
	@mkdir -p $(FLOW_DIR)/reports $(LOGS)
	NETLIST=$(SYNTH_NETLIST) $(LAYOUT) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	tools/check_log.sh $(LOGS)/floorplan.log

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/stamps/global_place.sum
	$(LAYOUT) flow/place.tcl > $(LOGS)/global_place.log 2>&1 || { tail -20 $(LOGS)/global_place.log; exit 1; }
	tools/check_log.sh $(LOGS)/global_place.log

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/stamps/place.sum
	$(LAYOUT) flow/place_detail.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	tools/check_log.sh $(LOGS)/place.log
	cat $(FLOW_DIR)/reports/place_wns.rpt $(FLOW_DIR)/reports/place_tns.rpt

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/stamps/cts.sum
	$(LAYOUT) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	tools/check_log.sh $(LOGS)/cts.log
	cat $(FLOW_DIR)/reports/cts_wns.rpt $(FLOW_DIR)/reports/cts_tns.rpt $(FLOW_DIR)/reports/cts_hold.rpt

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/stamps/route.sum
	ROUTED_REPAIR_HOOK=$(ROUTE_HOOKS) $(LAYOUT) flow/route.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	tools/check_log.sh $(LOGS)/route.log
	grep -E "DRT-0199" $(LOGS)/route.log | tail -1

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/stamps/final.sum
	$(LAYOUT) flow/final.tcl > $(LOGS)/final.log 2>&1 || { tail -20 $(LOGS)/final.log; exit 1; }
	tools/check_log.sh $(LOGS)/final.log
	grep -E "DPL-0001" $(LOGS)/final.log

# TIMING ECO ON THE ROUTED BLOCK
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/stamps/eco.sum
	$(LAYOUT) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }
	tools/check_log.sh $(LOGS)/eco.log
	grep -E "^eco:" $(LOGS)/eco.log
	cat $(FLOW_DIR)/reports/eco_before.rpt $(FLOW_DIR)/reports/eco_after.rpt

# HAND-OFF VIEWS
VIEW_HOOKS := tools/hooks/view_timing.tcl

$(FLOW_DIR)/views/ixora_pru_%.lib: $(VIEW_DB) $(FLOW_DIR)/views/func_models.sdc flow/views.tcl $(VIEW_HOOKS)
	VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_TIMING_HOOK=$(VIEW_HOOKS) $(LAYOUT) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }
	tools/check_log.sh $(LOGS)/views_$*.log
	cat $(FLOW_DIR)/views/timing_$*.rpt

$(FLOW_DIR)/views/ixora_pru.lef: $(VIEW_DB) $(FLOW_DIR)/power_sources.toml $(FLOW_DIR)/views/ixora_pru_ss.spef \
  flow/views_abstract.tcl flow/view_modes.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	$(LAYOUT) flow/views_abstract.tcl > $(LOGS)/views_abstract.log 2>&1 || { tail -20 $(LOGS)/views_abstract.log; exit 1; }
	tools/check_log.sh $(LOGS)/views_abstract.log

# EQUIVALENCE
# The checker refuses links and inputs in its own folder, so it runs in the real build folder with its inputs
# one level down. Scan is held off and the scan outputs leave both sides.
EQUIV_DIR = $(realpath $(FLOW_DIR))/equivalence
EQUIV_NETLIST ?= $(FLOW_DIR)/global_place.v
EQUIV_DEPENDS ?= $(FLOW_DIR)/global_place.odb
REFERENCE_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
.PHONY: equivalence
equivalence: $(EQUIV_DEPENDS)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/golden $(EQUIV_DIR)/candidate
	cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/stages
	gatesyn ref --top ixora_pru --remove-port scan_out -o $(EQUIV_DIR)/golden/ixora_pru.v \
	  $(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) $$(cat $(RTL_LIST)) > $(LOGS)/reference.log 2>&1 \
	  || { tail -20 $(LOGS)/reference.log; exit 1; }
	$(PYTHON) tools/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/candidate/ixora_pru.v scan_out
	$(PYTHON) tools/equivalence_job.py $(EQUIV_DIR) $(LIB_DIR) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(PINNED) eqcheck --config job.yaml > $(realpath $(LOGS))/equivalence.log 2>&1; \
	  status=$$?; tail -5 $(realpath $(LOGS))/equivalence.log; exit $$status

# PLACED ENDPOINTS
# Setup endpoints of a placed database under SLACK_MAX ps at SS, by unit, for run records
PLACED_DB ?= $(FLOW_DIR)/place.odb
SLACK_MAX ?= 120
.PHONY: placed-endpoints
placed-endpoints: $(PLACED_DB)
	DB=$(PLACED_DB) OUT=$(FLOW_DIR)/reports/placed_endpoints.txt SLACK_MAX=$(SLACK_MAX) $(LAYOUT) checks/placed_endpoints.tcl \
	  > $(LOGS)/placed_endpoints.log 2>&1 || { tail -20 $(LOGS)/placed_endpoints.log; exit 1; }
	tail -1 $(LOGS)/placed_endpoints.log
	$(PYTHON) checks/endpoint_units.py $(FLOW_DIR)/reports/placed_endpoints.txt
