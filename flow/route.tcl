source flow/config.tcl
source flow/setup.tcl
read_db $flow_dir/cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
source flow/modes.tcl
read_modes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_before_repair.rpt
report_tns -digits 1 >> $reports/route_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/route_before_repair.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin -0.01
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_global_timing.rpt
report_tns -digits 1 >> $reports/route_global_timing.rpt
report_worst_slack -min -digits 1 >> $reports/route_global_timing.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt

# REPAIR ON EXTRACTED WIRES
# The router repairs setup and hold once more on the extracted routes, in a step of its own that the make
# rules name by ROUTED_REPAIR_HOOK
source $::env(ROUTED_REPAIR_HOOK)
global_connect
check_antennas -report_file $reports/route_antennas.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/route_timing.rpt
report_tns -digits 1 >> $reports/route_timing.rpt
report_worst_slack -min -digits 1 >> $reports/route_timing.rpt

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
write_verilog $flow_dir/route.v
