source flow/config.tcl
source flow/setup.tcl
read_db $flow_dir/final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_dir/reports
set block [ord::get_db_block]

# TIMING OF THE ROUTED BLOCK
source flow/modes.tcl
read_modes
# The timer takes the extracted wires from a SPEF, since the extraction alone leaves them out of timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco_before.spef
read_spef $flow_dir/eco_before.spef
report_worst_slack -max -digits 1 > $reports/eco_before.rpt
report_tns -digits 1 >> $reports/eco_before.rpt
report_worst_slack -min -digits 1 >> $reports/eco_before.rpt

# REPAIR
remove_fillers
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental
# Each repair runs only when its check fails, because a repair on a clean block resizes cells all over it.
# Buffers are not removed, because the nets of a removed cell could not be found again for rerouting. The
# hold aim is sign-off's view of the stream inputs, which it read up to 4 ps worse than the router did.
set hold_aim 4
if {[worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap -skip_buffer_removal
}
if {[worst_slack -min] < $hold_aim} {
  repair_timing -hold -skip_pin_swap -hold_margin $hold_aim
}

# CHANGED CELLS
# The repair may add, resize or move cells, and each of these loses its wires
set changed {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    lappend kept $inst
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added, resized or moved"

# LEGALIZATION AND ROUTING OF THE CHANGES
# Every cell that the repair left alone is locked, so that only the changed cells move and the other wires
# stay as routed
if {[llength $changed] > 0} {
  set locked {}
  foreach inst $kept {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
if {[llength $changed] > 0} {
  detailed_route -output_drc $reports/eco_drc.rpt
}

# FILL AND TIMING AFTER
filler_placement $fillers
global_connect
check_placement -report_file_name $reports/eco_placement.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
report_worst_slack -max -digits 1 > $reports/eco_after.rpt
report_tns -digits 1 >> $reports/eco_after.rpt
report_worst_slack -min -digits 1 >> $reports/eco_after.rpt

write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
write_verilog -remove_cells $fillers $flow_dir/eco.v
