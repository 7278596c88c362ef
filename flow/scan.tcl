proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "scan: [$inst getName] has no pin $pin" }
  $iterm connect $net
}

# SWAP
# Each DFFHQN outside the TAP becomes its SDFH twin under the same name; SE goes to scan_en at once and SI is
# left open until the chains are stitched after global placement. Flops clocked straight from tck belong to the
# TAP and test control, which are not scanned.
proc scan_swap {} {
  global scan_twins scan_skip
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set test_clock [[$block findBTerm tck] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_skip { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip || [[$inst findITerm CLK] getNet] eq $test_clock} continue
    set nets {}
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { connect_pin $twin $pin $net }
    }
    connect_pin $twin SE $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_buffer {master name input output location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  connect_pin $inst A $input
  connect_pin $inst Y $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc mean_location {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [center_of $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# STITCH UNITS
# A synchronizer's stages stay together in stage order, so that a chain enters at the first stage and leaves
# only from the last, its declared output. The flops under one small clock gate stay together too, so that a
# chain crosses between gated subtrees about once per gate. Every other flop is a unit of its own.
proc stage_order {members} {
  set by_output [dict create]
  foreach inst $members { dict set by_output [[$inst findITerm QN] getNet] $inst }
  set next [dict create]
  set has_previous [dict create]
  foreach inst $members {
    set data [[$inst findITerm D] getNet]
    set sources [list $data]
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend sources [$input getNet] }
        }
      }
    }
    foreach source $sources {
      if {[dict exists $by_output $source] && [dict get $by_output $source] ne $inst} {
        dict set next [dict get $by_output $source] $inst
        dict set has_previous $inst 1
        break
      }
    }
  }
  set first [lsearch -all -inline -not -exact [lmap inst $members { expr {[dict exists $has_previous $inst] ? "" : $inst} }] ""]
  if {[llength $first] != 1} { error "scan: synchronizer stages [lmap inst $members { $inst getName }] form no single sequence" }
  set order [list [lindex $first 0]]
  while {[dict exists $next [lindex $order end]]} { lappend order [dict get $next [lindex $order end]] }
  if {[llength $order] != [llength $members]} { error "scan: synchronizer stages of [[lindex $members 0] getName] form no single sequence" }
  return $order
}

# The net from each synchronizer stage to the next is held from repair, so that no hold buffer lands between
# stages: a synchronizer needs the whole period for resolution, and its stages share a leaf of the tree
proc hold_synchronizer_nets {} {
  global scan_sync
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $scan_sync $name] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    dict lappend groups [string range $name 0 [expr {[string last . $name] - 1}]] $inst
  }
  set held 0
  dict for {key members} $groups {
    foreach inst [lrange [stage_order $members] 1 end] {
      [[$inst findITerm D] getNet] setDoNotTouch 1
      incr held
    }
  }
  puts "scan: $held nets between synchronizer stages held from repair"
}

proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Each unit is {kind key members}, with kind sync, gate or flop
proc scan_units {insts} {
  global scan_sync scan_gate_group
  set syncs [dict create]
  set gates [dict create]
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[string match $scan_sync $name]} {
      dict lappend syncs [string range $name 0 [expr {[string last . $name] - 1}]] $inst
      continue
    }
    set gate [gate_of $inst]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] $inst
    } else {
      lappend units [list flop $name [list $inst]]
    }
  }
  dict for {key members} $syncs { lappend units [list sync $key [stage_order $members]] }
  dict for {key members} $gates {
    if {[llength $members] <= $scan_gate_group} {
      lappend units [list gate $key $members]
    } else {
      foreach inst $members { lappend units [list flop [$inst getName] [list $inst]] }
    }
  }
  return $units
}

proc unit_centre {unit} {
  mean_location [lindex $unit 2]
}

# A chain never ends on a synchronizer stage, so that no stage drives a scan_out port
proc chain_tail {members} {
  global scan_sync
  set tail [expr {[llength $members] - 1}]
  while {$tail >= 0 && [string match $scan_sync [[lindex $members $tail] getName]]} { incr tail -1 }
  if {$tail < 0} { error "scan: a chain holds synchronizer stages only" }
  set last [lindex $members $tail]
  concat [lreplace $members $tail $tail] [list $last]
}

# STITCH
# After a first global placement the units are cut into horizontal bands of about equal flop count, one chain
# each, and every band is threaded west to east from its scan_in pin to its scan_out pin. A band's edge may
# split a gate's flops but never a synchronizer. SDFH has QN only, so each chain inverts at every flop.
proc scan_stitch {} {
  global scan_chains scan_out_buffer flow_dir
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set count [llength $flops]
  if {$count < $scan_chains} { error "scan: only $count scan flops for $scan_chains chains" }

  set units {}
  foreach unit [scan_units $flops] {
    lassign [unit_centre $unit] x y
    lappend units [list $y $x $unit]
  }
  set units [lsort -integer -index 0 [lsort -integer -index 1 $units]]

  # Bands: a gate's flops go in row order, and a band that fills up inside one continues in the next
  set bands {}
  set band {}
  set filled 0
  set chain 0
  set target [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
  foreach entry $units {
    lassign $entry y x unit
    set kind [lindex $unit 0]
    set members [lindex $unit 2]
    if {$kind eq "gate"} {
      set members [lmap item [lsort -integer -index 0 [lmap inst $members { list [lindex [center_of $inst] 0] $inst }]] { lindex $item 1 }]
    }
    while {[llength $members]} {
      set room [expr {$target - $filled}]
      if {$kind eq "sync" || [llength $members] <= $room || $chain == $scan_chains - 1} {
        set part $members
        set members {}
      } else {
        set part [lrange $members 0 [expr {$room - 1}]]
        set members [lrange $members $room end]
      }
      lassign [mean_location $part] part_x part_y
      lappend band [list $part_x $kind $part]
      incr filled [llength $part]
      if {$filled >= $target && $chain < $scan_chains - 1} {
        lappend bands $band
        set band {}
        set filled 0
        incr chain
        set target [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
      }
    }
  }
  lappend bands $band
  if {[llength $bands] != $scan_chains} { error "scan: [llength $bands] bands for $scan_chains chains" }

  set report [open $flow_dir/reports/scan_chains.rpt w]
  set chains {}
  set chain 0
  foreach band $bands {
    set members [concat {*}[lmap entry [lsort -integer -index 0 $band] { lindex $entry 2 }]]
    set members [chain_tail $members]
    set last [lindex $members end]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      connect_pin $inst SI $previous
      set previous [output_net $inst QN]
    }

    # The scan_out port keeps a buffer of its own
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    new_buffer $scan_out_buffer "scan_out_buffer_$chain" $previous $port_net [center_of $last]
    puts $report [format "chain %2d  %5d flops  first %s  last %s" $chain [llength $members] \
      [[lindex $members 0] getName] [$last getName]]
    lappend chains $members
    incr chain
  }
  close $report
  remove_dangling
  return $chains
}

# The tie cells and buffers that held scan_out low, and the buffers and inverters of old scan hops, are left
# without loads
proc remove_dangling {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match {TIE*} [[$inst getMaster] getName]] && ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}

# Gates in rows of four leaves from south to north, each row cut west to east into leaves
proc gate_enable_groups {gates} {
  global scan_enable_gate_fanout
  set located [lsort -integer -index 0 [lmap inst $gates { lassign [center_of $inst] x y; list $y $x $inst }]]
  set row_size [expr {4 * $scan_enable_gate_fanout}]
  set groups {}
  for {set first 0} {$first < [llength $located]} {incr first $row_size} {
    set row [lsort -integer -index 1 [lrange $located $first [expr {$first + $row_size - 1}]]]
    for {set start 0} {$start < [llength $row]} {incr start $scan_enable_gate_fanout} {
      lappend groups [lmap entry [lrange $row $start [expr {$start + $scan_enable_gate_fanout - 1}]] { lindex $entry 2 }]
    }
  }
  return $groups
}

# The gates move onto their flops after the tree is built, so their leaves are cut again on the new places
# and each leaf buffer follows its gates. Left as they were, two leaves spanned the die and broke the slew limit
# at 1.0 ns.
proc regroup_gate_enables {} {
  set block [ord::get_db_block]
  set gates {}
  foreach net [$block getNets] {
    if {![string match scan_enable_gates_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE"} { lappend gates [$iterm getInst] }
    }
  }
  set leaf 0
  foreach group [gate_enable_groups $gates] {
    set net [$block findNet "scan_enable_gates_$leaf"]
    foreach inst $group {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      [$inst findITerm SE] disconnect
      connect_pin $inst SE $net
      $inst setDoNotTouch $held
    }
    [$block findInst "scan_enable_gate_buffer_$leaf"] setLocation {*}[mean_location $group]
    incr leaf
  }
}

# SCAN ENABLE TREE
# Leaf buffers each drive a run of neighbouring flops of one chain, a buffer per chain drives its leaves, and one
# root buffer takes scan_en from the pin. The clock gates' test enables hang on leaf buffers of their own, cut
# into rows and then west to east, because 239 gates on the pin's net broke the slew limit. Placement repair rebuffers the net later, so the
# routed tree differs. Buffers and nets take different names, because netlist readers refuse a cell and a wire
# of one name.
proc scan_enable_tree {chains} {
  global scan_enable_fanout scan_enable_buffer
  set block [ord::get_db_block]
  set root_net [odb::dbNet_create $block scan_enable_root]
  set root [new_buffer $scan_enable_buffer scan_enable_root_buffer [$block findNet scan_en] $root_net {0 0}]
  set chain_buffers {}
  set chain 0
  foreach members $chains {
    set chain_net [odb::dbNet_create $block "scan_enable_chain_$chain"]
    set leaves {}
    set leaf 0
    for {set first 0} {$first < [llength $members]} {incr first $scan_enable_fanout} {
      set group [lrange $members $first [expr {$first + $scan_enable_fanout - 1}]]
      set net [odb::dbNet_create $block "scan_enable_${chain}_$leaf"]
      foreach inst $group { connect_pin $inst SE $net }
      lappend leaves [new_buffer $scan_enable_buffer "scan_enable_leaf_buffer_${chain}_$leaf" $chain_net $net [mean_location $group]]
      incr leaf
    }
    lappend chain_buffers [new_buffer $scan_enable_buffer "scan_enable_chain_buffer_$chain" $root_net $chain_net [mean_location $leaves]]
    incr chain
  }

  set gates {}
  foreach iterm [[$block findNet scan_en] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend gates $inst
    }
  }
  set leaf 0
  foreach group [gate_enable_groups $gates] {
    set net [odb::dbNet_create $block "scan_enable_gates_$leaf"]
    foreach inst $group {
      [$inst findITerm SE] disconnect
      connect_pin $inst SE $net
    }
    lappend chain_buffers [new_buffer $scan_enable_buffer "scan_enable_gate_buffer_$leaf" $root_net $net [mean_location $group]]
    incr leaf
  }
  $root setLocation {*}[mean_location $chain_buffers]
}

# The scan flop whose SI a net reaches, through the buffers and inverters that repair may have put on the way
proc scan_successor {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set reached {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { return $inst }
        if {$pin eq "A" && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
          lappend reached [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $reached
  }
  return ""
}

proc chain_members {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[set next [scan_successor $net]] ne ""} {
    lappend members $next
    set net [output_net $next QN]
  }
  return $members
}

# RESTITCH BY LEAF
# Once the tree is built, each chain keeps its flops but visits them group by group, west to east: the flops
# of one small gate together, then one leaf net at a time, so that most scan hops stay within one leaf buffer
# and need no hold buffers. A synchronizer stays one group in stage order.
proc scan_restitch {} {
  global scan_chains scan_out_buffer
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set old [chain_members $chain]
    if {![llength $old]} { error "scan: chain $chain cannot be traced from scan_in\[$chain\]" }
    set head [[[lindex $old 0] findITerm SI] getNet]

    set groups {}
    foreach unit [scan_units $old] {
      lassign $unit kind key members
      if {$kind eq "flop"} {
        set inst [lindex $members 0]
        set key "leaf [[[$inst findITerm CLK] getNet] getName]"
      }
      foreach inst $members {
        lassign [center_of $inst] x y
        dict lappend groups $key [list $x $inst $kind]
      }
    }
    set ordered {}
    dict for {key entries} $groups {
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}]
      if {[lindex $entries 0 2] ne "sync"} { set entries [lsort -integer -index 0 $entries] }
      lappend ordered [list $mean [lmap entry $entries { lindex $entry 1 }]]
    }
    set members [concat {*}[lmap group [lsort -integer -index 0 $ordered] { lindex $group 1 }]]
    set members [chain_tail $members]
    set last [lindex $members end]

    foreach inst $members { [$inst findITerm SI] disconnect }
    set previous $head
    foreach inst $members {
      connect_pin $inst SI $previous
      set previous [output_net $inst QN]
    }

    # The scan_out pin keeps a buffer of its own, driven now by the new last flop
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a buffer"
      }
      $iterm disconnect
    }
    new_buffer $scan_out_buffer "scan_out_restitched_$chain" $previous $port_net [center_of $last]
  }
  remove_dangling
}
