source flow/config.tcl
source flow/setup.tcl
source flow/view_modes.tcl
read_db $flow_dir/$::env(VIEW_LAYOUT).odb
set views $flow_dir/views

set block [ord::get_db_block]

# SUPPLY PINS AT THE BUMPS
# The grid's own pins are the ends of its straps at the die edge, but the package feeds the block only under
# its bumps. Every piece of an M9 strap under a feeding bump's pad is added as a pin shape of its net, for the
# abstract only.
set m9 [[ord::get_db_tech] findLayer M9]
set dbu [$block getDbUnitsPerMicron]
set half_pad [expr {round($bump_pad / 2 * $dbu)}]
set sources [read [open $flow_dir/power_sources.toml]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  regexp "sources.$net_name = (\[^\n\]*)" $sources -> points
  set added 0
  foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9 || [$box xMin] > $x || [$box xMax] < $x || [$box yMin] > $y || [$box yMax] < $y} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 [$box xMin] [expr {max([$box yMin], $y - $half_pad)}] \
          [$box xMax] [expr {min([$box yMax], $y + $half_pad)}]
        $bpin setPlacementStatus FIRM
        incr added
      }
    }
  }
  puts "supply pins: $net_name has $added strap pieces under its bumps"
  if {$added == 0} {
    error "no M9 strap of $net_name lies under its bumps"
  }
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/ixora_pru.lef

# CONSTRAINTS BY MODE
# Written with the tree built and the hand-off wires, so that every port delay keeps its budget and counts from
# the register clock pin nearest the mean arrival in its own mode. The extraction has a single model, so the
# SS file serves both corners.
read_view_modes $views/ixora_pru_ss.spef
write_sdc -mode func $views/ixora_pru_func.sdc
write_sdc -mode shift $views/ixora_pru_shift.sdc
