source flow/config.tcl
source flow/setup.tcl
read_db $flow_dir/place.odb
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports

# TREE
# The tree is built on M5 wire estimates, well below the platform's average clock wire resistance, so that it
# is not overbuilt. The skew bound keeps the port registers near the mean arrival that the port budgets count from.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -max_skew 30
source flow/scan.tcl
global_connect
detailed_placement

# SCAN ORDER
scan_restitch
hold_synchronizer_nets
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Both modes are read again with the tree built, so that the port delays take the mean arrival's reference pin
source flow/modes.tcl
read_modes
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_before_repair.rpt
report_tns -digits 1 >> $reports/cts_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/cts_before_repair.rpt

# REPAIR
# Hold aims at -0.01 ps on estimated wires, here and after global routing. An aim just under zero repairs the
# ends that miss and pads none that meet hold narrowly (336 buffers against 2,027 at zero in the routing
# trial). The 4 ps that sign-off needs is added once, on the extracted routes.
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin -0.01
global_connect
detailed_placement
check_placement -verbose

# TIMING WITH THE TREE
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_wns.rpt
report_tns -digits 1 > $reports/cts_tns.rpt
report_worst_slack -min -digits 1 > $reports/cts_hold.rpt
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -scenes ss -path_group clk -group_path_count 20 -format full_clock_expanded > $reports/cts_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/cts_hold_endpoints.rpt
report_checks -path_delay max -scenes shift_ss -group_path_count 5 -format end > $reports/cts_shift_setup.rpt
report_checks -path_delay min -scenes shift_ff -group_path_count 20 -format end > $reports/cts_shift_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
write_verilog $flow_dir/cts.v
