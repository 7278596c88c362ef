source flow/config.tcl
source flow/setup.tcl
read_db $flow_dir/global_place.odb
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $flow_dir/reports
set block [ord::get_db_block]

# CLOCK GATES
source flow/scan.tcl
source flow/gates.tcl
place_gates
regroup_gate_enables

# PORT BUFFERS
# Every port but clk and tck meets a buffer of its own. buffer_ports passes over the inputs under case analysis,
# which switch in shift mode, so test_mode and scan_en get theirs by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_before_repair.rpt
report_tns -digits 1 >> $reports/place_before_repair.rpt

# Setup repair swaps no pins and rebuilds no logic, so the routed netlist keeps the form that the equivalence
# check compares
repair_timing -setup -skip_pin_swap
global_connect
detailed_placement
check_placement -verbose

# PLACED TIMING
# Ideal clocks at SS, with the scan flops, clock gates, derates and uncertainty of the functional constraints
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_worst_slack -min -digits 1 > $reports/place_hold.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -corner ss -path_group clk -group_path_count 20 -format full_clock_expanded > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_design_area > $reports/place_area.rpt

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
