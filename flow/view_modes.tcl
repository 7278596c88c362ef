# Both modes with the tree built, timed on the wires of a SPEF file. The shift mode gets its scenes before its
# constraints are read, because their port delays count from the register nearest the mean clock arrival on
# the scenes that exist at that moment, and on the functional scenes tck reaches only the TAP registers. The
# wires must be read first too, since without them that register is another one.
proc read_view_modes {spef} {
  global corner_libs corner
  set ::clock_tree_built 1

  # FUNCTIONAL MODE
  # A session of one corner has only the scene default, which would move on to the shift mode, so the
  # functional mode gets a scene of its own named after the corner
  set_mode func
  if {[info exists corner_libs]} {
    set libraries $corner_libs
  } else {
    set libraries [dict create $corner [lmap library [get_libs *] { get_name $library }]]
    define_scene $corner -mode func -liberty [dict get $libraries $corner]
  }
  read_spef $spef
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]

  # SHIFT MODE
  read_spef -name view_wires $spef
  set_mode shift
  dict for {name files} $libraries {
    define_scene shift_$name -mode shift -liberty $files -spef view_wires
  }
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  set_mode func
}
