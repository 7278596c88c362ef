# Both modes with the tree built: the functional mode on the session's SS and FF scenes, and the shift mode on
# scenes of its own, so that repair also sees the paths from the unscanned TAP registers into the core on tck
proc read_modes {} {
  global corner_libs
  set ::clock_tree_built 1
  set_mode func
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  read_sdc -mode shift constraints/shift.sdc
  foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}
