source flow/config.tcl
source flow/setup.tcl
read_db $flow_dir/final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $flow_dir/reports

# TIE CELLS IN FILLER SITES
# Each gate of the plan gets a tie cell of its own on a run of abutting fillers in one row whose width is
# exactly the tie cell's, nearest the gate. Only those fillers go, so every other cell and fill cell stays.
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie_width [$tie_master getWidth]
set tie_reach 5.0
set micron [$block getDbUnitsPerMicron]
set reach [expr {round($tie_reach * $micron)}]

proc fillers_near {block x y reach} {
  global fillers
  set found {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fillers [[$inst getMaster] getName]] < 0} continue
    lassign [$inst getLocation] fx fy
    if {abs($fx - $x) <= $reach && abs($fy - $y) <= $reach} {
      lappend found [list $fy $fx $inst]
    }
  }
  return [lsort -index 0 -integer [lsort -index 1 -integer $found]]
}

set changed {}
set plan [open $::env(TAP_ECO_PLAN)]
while {[gets $plan name] >= 0} {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "tap_eco: no gate $name"
  }
  set test_enable [$gate findITerm SE]
  set old_net [$test_enable getNet]
  set box [$gate getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # runs of abutting fillers that start at a filler and end exactly at the tie cell's width
  set candidates [fillers_near $block $gate_x $gate_y $reach]
  set best {}
  set best_distance {}
  for {set first 0} {$first < [llength $candidates]} {incr first} {
    lassign [lindex $candidates $first] row x0 inst0
    set run [list $inst0]
    set end [expr {$x0 + [[$inst0 getMaster] getWidth]}]
    for {set next [expr {$first + 1}]} {$end - $x0 < $tie_width && $next < [llength $candidates]} {incr next} {
      lassign [lindex $candidates $next] next_row next_x next_inst
      if {$next_row != $row || $next_x != $end} break
      lappend run $next_inst
      set end [expr {$end + [[$next_inst getMaster] getWidth]}]
    }
    if {$end - $x0 != $tie_width} continue
    set distance [expr {abs($x0 + $tie_width / 2 - $gate_x) + abs($row - $gate_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $run
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "tap_eco: no run of fillers $tie_width units wide within $tie_reach um of $name"
  }

  set first_filler [lindex $best 0]
  lassign [$first_filler getLocation] tie_x tie_y
  set orient [$first_filler getOrient]
  set removed {}
  foreach filler $best {
    lappend removed [$filler getName]
    odb::dbInst_destroy $filler
  }
  regsub {\.u_icg$} $name {} prefix
  set tie [odb::dbInst_create $block $tie_master "$prefix.test_enable_tie"]
  $tie setOrient $orient
  $tie setLocation $tie_x $tie_y
  $tie setPlacementStatus PLACED

  # the gate's test enable moves from its scan_en leaf net to the tie cell
  # The flow holds the gates from repair, so the hold is lifted for the change and put back.
  set tie_net [odb::dbNet_create $block "$prefix.test_enable"]
  $gate setDoNotTouch 0
  $test_enable disconnect
  $test_enable connect $tie_net
  $gate setDoNotTouch 1
  [$tie findITerm L] connect $tie_net
  lappend changed $old_net $tie_net
  puts [format "tap_eco: %s/SE from %s to %s, tie cell at (%.3f, %.3f) um, %.2f um from the gate, in place of fillers %s" \
    $name [$old_net getName] [$tie_net getName] [expr {$tie_x / double($micron)}] [expr {$tie_y / double($micron)}] \
    [expr {$best_distance / double($micron)}] $removed]
}
close $plan
global_connect
set changed [lsort -unique $changed]
puts "tap_eco: [llength $changed] nets to route again: [lmap net $changed { $net getName }]"

# ROUTING OF THE CHANGED NETS
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/tap_eco_drc.rpt

# FILL AND OUTPUT
filler_placement $fillers
global_connect
check_placement -report_file_name $reports/tap_eco_placement.rpt

write_db $flow_dir/tap_eco.odb
write_def $flow_dir/tap_eco.def
write_verilog -remove_cells $fillers $flow_dir/tap_eco.v
