set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

proc macros_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap_site {x} {
  global core_left site_width
  expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}
}

# Each pair is mirrored so that both pin edges face the channel between them. Pairs stand back to back a
# little apart, because a sliver between the M4 obstructions of two macros breaks the spacing rule.
proc place_pairs {names left} {
  global core_bottom macro_channel macro_spacing dbu
  set width [expr {[[[[ord::get_db_block] findInst [lindex $names 0]] getMaster] getWidth] / double($dbu)}]
  foreach {west east} $names {
    set west_x [snap_site $left]
    set east_x [snap_site [expr {$left + $width + $macro_channel}]]
    place_macro -macro_name $west -location [list $west_x $core_bottom] -orientation MY
    place_macro -macro_name $east -location [list $east_x $core_bottom] -orientation R0
    set left [expr {$east_x + $width + $macro_spacing}]
  }
}

proc channel_between {west east} {
  set block [ord::get_db_block]
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]
}

# SET A, RESULT STACKS, SET B
set set_a [macros_of $block $record_master $set_a_pattern]
set set_b [macros_of $block $record_master $set_b_pattern]
set results [macros_of $block $result_master $result_pattern]
if {[llength $set_a] != 4 || [llength $set_b] != 4 || [llength $results] != 4} {
  error "macros: expected 4 + 4 record macros and 4 result macros, found [llength $set_a] + [llength $set_b] and [llength $results]"
}
set record_width [expr {[[[$block findInst [lindex $set_a 0]] getMaster] getWidth] / double($dbu)}]
set record_height [expr {[[[$block findInst [lindex $set_a 0]] getMaster] getHeight] / double($dbu)}]
set result_height [expr {[[[$block findInst [lindex $results 0]] getMaster] getHeight] / double($dbu)}]
set group_width [expr {4 * $record_width + 2 * $macro_channel + $macro_spacing}]

place_pairs $set_a $core_left
# Two sites of margin keep set B inside the core after the sites are rounded
place_pairs $set_b [expr {$core_right - $group_width - 2 * $site_width}]

# The result macros stand in two stacks of two, the stacks mirrored about their own channel. The upper macro
# stands apart from the lower one, so that the router can reach its lowest pin.
set stack_left [snap_site [expr {($core_left + $core_right) / 2 - ($record_width + $macro_channel / 2)}]]
set stack_right [snap_site [expr {$stack_left + $record_width + $macro_channel}]]
foreach name $results level {0 1 0 1} x [list $stack_left $stack_left $stack_right $stack_right] orient {MY MY R0 R0} {
  place_macro -macro_name $name -location [list $x [expr {$core_bottom + $level * ($result_height + $macro_spacing)}]] -orientation $orient
}

set channels {}
foreach {west east} [concat $set_a $set_b [lindex $results 0] [lindex $results 3]] {
  lappend channels [channel_between $west $east]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the pin channels and their mouths, and leave room there for hold
# and repair buffers
set mouth [expr {round($channel_mouth * $dbu)}]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 [expr {$y1 + $mouth}]]
  $blockage setSoft
}
