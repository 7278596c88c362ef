source flow/config.tcl
source flow/setup.tcl
source flow/modes.tcl
read_db $flow_dir/final.odb
set views $flow_dir/views

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/ixora_pru.lef

# CONSTRAINTS BY MODE
# Written with the tree built, so that the port delays that follow the clock arrival stand as plain numbers
read_modes
write_sdc -mode func $views/ixora_pru_func.sdc
write_sdc -mode shift $views/ixora_pru_shift.sdc
