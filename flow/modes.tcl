# Both modes with the tree built: the functional mode on the session's SS and FF scenes, and the shift mode on
# scenes of its own, so that repair also sees the paths from the unscanned TAP registers into the core on tck.
# The shift scenes exist before the shift constraints are read, because their port delays count from the
# register nearest the mean clock arrival on the scenes of that moment, and on the functional scenes tck
# reaches only the TAP registers. The caller estimates the wires first, for the same reason.
proc read_modes {} {
  global corner_libs
  set ::clock_tree_built 1

  # FUNCTIONAL MODE
  set_mode func
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  # SHIFT MODE
  set_mode shift
  foreach corner {ss ff} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
  }
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  set_mode func
}
