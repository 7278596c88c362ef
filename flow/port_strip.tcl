# NORTH PORT STRIP
# The stream and status pin flops and the input skid buffer sit in a strip under the north pins, so that the
# port budgets see short wires. Members are found from the ports: a flop that a stream or status port reaches
# through at most one logic cell, with port and repair buffers passed through, and every flop and clock gate
# of the input skid buffer.

proc port_strip_box {} {
  global port_strip_depth port_strip_margin north_ports_pattern
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set west [$core xMax]
  set east [$core xMin]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $north_ports_pattern $name] && ![string match status_* $name]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set west [expr {min($west, [$box xMin])}]
        set east [expr {max($east, [$box xMax])}]
      }
    }
  }
  set margin [expr {round($port_strip_margin * $dbu)}]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set depth [expr {int(ceil($port_strip_depth * $dbu / $row)) * $row}]
  list [expr {max([$core xMin], $west - $margin)}] [expr {[$core yMax] - $depth}] \
    [expr {min([$core xMax], $east + $margin)}] [$core yMax]
}

proc strip_sequential {inst} {
  set master [[$inst getMaster] getName]
  expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]}
}

proc strip_transparent {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Flops whose D a net reaches through buffers and at most one logic cell
proc strip_loads {net cells_left} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[strip_sequential $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set left $cells_left
    if {![strip_transparent $inst]} {
      if {$cells_left == 0} continue
      incr left -1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[strip_loads [$output getNet] $left]
      }
    }
  }
  return $found
}

# Flops that drive a net through buffers and at most one logic cell
proc strip_drivers {net cells_left} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[strip_sequential $inst]} {
      lappend found $inst
      continue
    }
    set left $cells_left
    if {![strip_transparent $inst]} {
      if {$cells_left == 0} continue
      incr left -1
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[strip_drivers [$input getNet] $left]
      }
    }
  }
  return $found
}

proc port_strip_members {} {
  global north_ports_pattern skid_pattern
  set block [ord::get_db_block]
  set members [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $north_ports_pattern $name] && ![string match status_* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set flops [strip_loads $net 1]
    } else {
      set flops [strip_drivers $net 1]
    }
    foreach inst $flops { dict set members [$inst getName] $inst }
  }

  # The skid buffer's flops, and the clock gates that drive only strip members
  foreach inst [$block getInsts] {
    if {[string match $skid_pattern [$inst getName]] && [strip_sequential $inst]} {
      dict set members [$inst getName] $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set inside 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {![dict exists $members [[$iterm getInst] getName]]} { set inside 0 }
    }
    if {$inside && $loads > 0} { dict set members [$inst getName] $inst }
  }
  dict values $members
}
