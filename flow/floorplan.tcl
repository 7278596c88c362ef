source flow/config.tcl
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# STARTING UTILIZATION
# Each DFFHQN counts at its SDFH twin's area, because the flow swaps it after the floorplan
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
set die_width [lindex $die_size 0]
set die_height [lindex $die_size 1]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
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

# PORT STRIP REGION
source flow/port_strip.tcl
set strip [port_strip_box]
set region [odb::dbRegion_create $block port_strip]
odb::dbBox_create $region {*}$strip
set group [odb::dbGroup_create $region port_strip]
set strip_members [port_strip_members]
foreach inst $strip_members { $group addInst $inst }
set strip_report [open $flow_dir/reports/port_strip.rpt w]
puts $strip_report [format "strip_um %.3f %.3f %.3f %.3f" {*}[lmap value $strip { expr {double($value) / $dbu} }]]
puts $strip_report "members [llength $strip_members]"
foreach inst [lsort [lmap inst $strip_members { $inst getName }]] { puts $strip_report "member $inst" }
close $strip_report

# SAVE
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
write_verilog $flow_dir/floorplan.v
