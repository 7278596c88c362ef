# NORTH EDGE
# The vision-fabric port order, west to east, from the pin-order file; the port is centred on the edge and its
# first pin sits on an M5 track
set north {}
set order_file [open $::env(PIN_ORDER)]
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend north $line }
}
close $order_file

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set north_layer_pitch [expr {[[$tech findLayer $north_layer] getPitchX] / double($dbu)}]
set span [expr {($pin_pitch * ([llength $north] - 1))}]
set first_x [expr {($die_width - $span) / 2}]
set first_x [expr {0.012 + round(($first_x - 0.012) / $north_layer_pitch) * $north_layer_pitch}]
set index 0
foreach port $north {
  if {[$block findBTerm $port] eq "NULL"} { error "pins: $port of the pin-order file is not a port" }
  place_pin -pin_name $port -layer $north_layer -location [list [expr {$first_x + $index * $pin_pitch}] $die_top] \
    -force_to_die_boundary
  incr index
}

# WEST AND EAST EDGES
# Side pins sit above the macro row, because sets A and B stand flush with the west and east core edges and
# block M4 there
set side_low [expr {$core_bottom + $record_height + $channel_mouth}]
set side_high [expr {$die_top - 10.0}]
set west [get_ports $west_pins]
set east [get_ports $east_pins]
set_io_pin_constraint -pin_names $west -region "left:$side_low-$side_high"
set_io_pin_constraint -pin_names $east -region "right:$side_low-$side_high"
place_pins -hor_layers $side_layer -ver_layers $north_layer -min_distance 4 -min_distance_in_tracks
