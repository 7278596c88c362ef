source flow/config.tcl
source flow/setup.tcl
read_db $flow_dir/cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1 > $reports/route_global_timing.rpt
report_tns -digits 1 >> $reports/route_global_timing.rpt
report_worst_slack -min -digits 1 >> $reports/route_global_timing.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt
check_antennas -report_file $reports/route_antennas.rpt

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
