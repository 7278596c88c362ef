source flow/config.tcl
source flow/setup.tcl
read_db $flow_dir/route.odb
set reports $flow_dir/reports

# FILL
filler_placement $fillers
global_connect
check_placement -report_file_name $reports/final_placement.rpt

# OUTPUT
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
# The fillers hold no logic and only slow the netlist simulations
write_verilog -remove_cells $fillers $flow_dir/final.v
