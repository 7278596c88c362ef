source flow/config.tcl
source flow/setup.tcl
read_db $flow_dir/floorplan.odb
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density -skip_io

# SCAN CHAINS
source flow/scan.tcl
set chains [scan_stitch]
scan_enable_tree $chains
global_connect

# GLOBAL PLACEMENT
global_placement -density $place_density -skip_io -timing_driven -skip_initial_place

write_db $flow_dir/global_place.odb
write_def $flow_dir/global_place.def
write_verilog $flow_dir/global_place.v
