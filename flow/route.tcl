source flow/config.tcl
source flow/setup.tcl
read_db $flow_dir/cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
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
# Hold on the global routes' estimates came out a few ps kinder than on extracted wires, so hold is repaired
# again on the extracted routes. The aim is 4 ps, because sign-off, with one corner loaded, read the stream
# inputs' hold up to 4 ps worse than this session did.
repair_routed_timing -hold_margin 2 -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -repair_args {-skip_pin_swap} -hold_args {-skip_pin_swap -hold_margin 4 -hold_beyond 3}
global_connect
check_antennas -report_file $reports/route_antennas.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/route_timing.rpt
report_tns -digits 1 >> $reports/route_timing.rpt
report_worst_slack -min -digits 1 >> $reports/route_timing.rpt

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
write_verilog $flow_dir/route.v
