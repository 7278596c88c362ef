source flow/config.tcl
source flow/setup.tcl
read_db $flow_dir/final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SCAN INPUTS
# Each line of the plan names a flop and the flop whose QN is to drive its SI. Only those SI pins change, and
# the nets that lose or gain them are the only ones routed again.
set changed {}
set plan [open $::env(RESTITCH_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line name old_driver new_driver
  set iterm [[$block findInst $name] findITerm SI]
  set old_net [$iterm getNet]
  set new_net [[[$block findInst $new_driver] findITerm QN] getNet]
  if {[[[$block findInst $old_driver] findITerm QN] getNet] ne $old_net} {
    error "restitch: $name/SI is not on the QN net of $old_driver"
  }
  $iterm disconnect
  $iterm connect $new_net
  lappend changed $old_net $new_net
  puts "restitch: $name/SI moved from [$old_net getName] to [$new_net getName]"
}
close $plan
set changed [lsort -unique $changed]
puts "restitch: [llength $changed] nets to route again"

# ROUTING OF THE CHANGED NETS
# No constraints are read here, so the new wires do not depend on how a session times the block
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/restitch_drc.rpt

write_db $flow_dir/restitch.odb
write_def $flow_dir/restitch.def
write_verilog -remove_cells $fillers $flow_dir/restitch.v
