# SCAN RE-STITCH ECO
# A metal-only change on the routed release 1.0 database: the scan hops that leave a synchronizer from a stage
# ahead of its output are re-stitched, and only the nets that lose or gain an SI pin are routed again

RESTITCH_PLAN := $(FLOW_DIR)/restitch_plan.txt
RESTITCH_DB := $(FLOW_DIR)/restitch.odb
RESTITCH_GDS := $(FLOW_DIR)/restitch.gds
export RESTITCH_PLAN

.PHONY: restitch check-base
restitch: $(RESTITCH_GDS)

# The base must be the release 1.0 layout bit for bit: the hash is that of final.def in the release run
RELEASE_DEF_SHA256 := 994206fe42bcba324a1600aea6da8f4e99c70886f1902a6f9b860754f8410d65

check-base: $(FINAL_DB)
	echo "$(RELEASE_DEF_SHA256)  $(FLOW_DIR)/final.def" | sha256sum --check

$(RESTITCH_PLAN): $(FINAL_DB) scripts/sync_restitch.py checks/sync_stages.py checks/scan_chains.py checks/netlist.py design.json
	$(PYTHON) scripts/sync_restitch.py $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def $@.new | tee $(FLOW_DIR)/reports/restitch_plan.rpt
	cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(FLOW_DIR)/stamps/restitch.sum: $(RESTITCH_PLAN) FORCE
	@$(STAMP) $@ $(RESTITCH_PLAN) $(FLOW_DIR)/final.def flow/config.tcl flow/setup.tcl flow/modes.tcl flow/view_modes.tcl \
	  flow/restitch.tcl flow/restitch_timing.tcl constraints/func.sdc constraints/shift.sdc

$(RESTITCH_GDS): $(RESTITCH_DB) scripts/stream_gds.py
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(FLOW_DIR)/restitch.def --top ixora_pru --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(CELL_GDS) --black-box fakeram_256x128 fakeram_256x64 --output $@.new > $(FLOW_DIR)/logs/restitch_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/restitch_gds.log; exit 1; }
	mv $@.new $@
	tail -1 $(FLOW_DIR)/logs/restitch_gds.log
