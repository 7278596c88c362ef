source flow/config.tcl
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SCAN NETLIST AREA
# The outline is sized for the netlist after the scan swap, so each DFFHQN counts at its SDFH twin's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_target / $target_aspect)}]
set core_width [expr {$core_target / $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]

# A bump is used only if its whole pad lies inside the die, so a die just short of the next column loses it
set columns [expr {int(floor(($die_width - $bump_offset - $bump_pad / 2) / $bump_pitch)) + 1}]
set next_column [expr {$bump_offset + $columns * $bump_pitch + $bump_pad / 2}]
if {$next_column - $die_width <= $column_reach} {
  set die_width $next_column
}

set core_width [expr {ceil(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set outline [open $flow_dir/reports/outline.rpt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "core_um %.3f %.3f" $core_width $core_height]
puts $outline [format "die_um %.3f %.3f" $die_width $die_height]
puts $outline [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $outline [format "aspect %.4f" [expr {$core_width / $core_height}]]
close $outline

# MACROS, TAPS, SCAN, PINS, GRID
source flow/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/scan.tcl
scan_swap
source flow/pins.tcl
source flow/pdn.tcl

# SAVE
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
write_verilog $flow_dir/floorplan.v
