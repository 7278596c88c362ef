lassign $argv out_dir file_list sdc_file threads
set top ixora_pru
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# LVT first, so that it sets the units and gives flops, gates and buffers; SLVT serves where timing needs it
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# DFFHQx4 has no scan twin, and the flow swaps every DFFHQN for an SDFH after the floorplan, so flops stay
# DFFHQN and LVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL}
set_thread_count $threads

# DESIGN RULES
# Registers keep their names and their number, so that the equivalence check and scan see the RTL's registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_reset_inputs {rst_n trst_n}

# READ
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIZE
synthesize -effort medium -stages $out_dir/stages

# REPORTS
report_results > $out_dir/synth_results.txt
report_estimate -path_count 20 > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
report_cell_usage -flat > $out_dir/synth_cells_flat.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# NETLIST
write_netlist -flat -paths $out_dir/$top.v
