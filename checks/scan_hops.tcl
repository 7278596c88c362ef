set lib_dir $::env(LIB_DIR)
set sequential_dir $::env(SEQUENTIAL_DIR)
suppress_msg 1212

# LIBRARIES, NETLIST AND WIRES AT FF
foreach vt {LVT SLVT} {
  read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog $::env(NETLIST)
link_design ixora_pru
read_spef $::env(SPEF)

# SHIFT MODE
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(EXTRA_HOLD_PS)]} {
  set_clock_uncertainty -hold [expr {10 + $::env(EXTRA_HOLD_PS)}] [all_clocks]
}

# HOLD AT EACH RECEIVING SCAN INPUT
set pins {}
foreach line [split [read [open $::env(PINS)]] "\n"] {
  if {$line ne ""} { lappend pins [get_pins $line] }
}
puts "pins [llength $pins]"
report_checks -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 -format end -digits 1
