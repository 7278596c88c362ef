set flow_dir $::env(FLOW_DIR)
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 1 }
source flow/config.tcl
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$flow_dir/global_place.def"}]
set order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "$flow_dir/north_pins.txt"}]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}
set checks 0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "pass  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    lappend failures $name
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE
# The starting netlist is the placed one less taps and the cells that scan stitching added
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match scan_enable* [$inst getName]] && ![string match scan_out_buffer* [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {[info exists ::env(ROUTED_LAYOUT)]} {
  puts [format "note  %-22s %s" utilization "not judged on a routed layout, whose tree, repair buffers and fillers fill the rows"]
} else {
  check utilization [expr {$utilization <= $target_utilization + 0.01}] [format "%.1f%% against %.0f%% at the release 1.0 freeze (53.9%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
check outline [expr {abs($die_width - [lindex $die_size 0]) < 0.001 && abs($die_height - [lindex $die_size 1]) < 0.001}] [format "die %.3f x %.3f um, frozen %s" $die_width $die_height $die_size]
set aspect [expr {$core_width / $core_height}]
check aspect [expr {abs($aspect - $target_aspect) <= 0.05 && $die_width > $die_height}] [format "%.3f:1, long side north" $aspect]
set columns [expr {int(floor(($die_width - $bump_offset - $bump_pad / 2) / $bump_pitch)) + 1}]
set next_column [expr {$bump_offset + $columns * $bump_pitch + $bump_pad / 2 - $die_width}]
check bump_columns [expr {$next_column > $column_reach}] [format "%d columns, next one %.2f um beyond the die" $columns $next_column]

# MACROS
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set legal 1
set detail {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    set legal 0
    lappend detail "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    lappend detail "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set legal 0
      lappend detail "[$inst getName] overlaps [$other getName]"
    }
  }
}
check macro_legal [expr {$legal && [llength $macros] == 12}] "[llength $macros] macros [join $detail {, }]"

set row {}
foreach inst $macros {
  lappend row [list [[$inst getBBox] xMin] [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [[$inst getBBox] yMin] $inst]
}
set row [lsort -integer -index 0 $row]
set flush 1
foreach entry $row {
  if {[lindex $entry 4] != [$core yMin] && [lindex $entry 2] eq $record_master} { set flush 0 }
}
set sequence [lmap entry $row { lindex $entry 2 }]
set expected [concat [lrepeat 4 $record_master] [lrepeat 4 $result_master] [lrepeat 4 $record_master]]
set sides [expr {[string match $set_a_pattern [lindex $row 0 1]] && [string match $set_b_pattern [lindex $row end 1]]}]
check macro_row [expr {$flush && $sequence eq $expected && $sides}] "set A west, result stacks in the middle, set B east, flush with the core's south edge"

# Pin edges face a channel of about 10 um: each west macro of a pair is MY, its east partner R0
set facing 1
set widths {}
set columns_x {}
foreach entry $row {
  set x [lindex $entry 0]
  if {[lsearch -exact $columns_x $x] < 0} { lappend columns_x $x }
}
set stacks {}
foreach x $columns_x {
  set stack [lsearch -all -inline -index 0 $row $x]
  lappend stacks [list [lindex $stack 0 3] [lindex $stack 0 5]]
  foreach member $stack { if {[lindex $member 3] ne [lindex $stack 0 3]} { set facing 0 } }
}
foreach {west east} $stacks {
  if {[lindex $west 0] ne "MY" || [lindex $east 0] ne "R0"} { set facing 0 }
  set gap [um [expr {[[[lindex $east 1] getBBox] xMin] - [[[lindex $west 1] getBBox] xMax]}]]
  lappend widths [format %.2f $gap]
  if {abs($gap - $macro_channel) > 0.5} { set facing 0 }
}
check macro_orientation [expr {$facing && [llength $stacks] == 10}] "pairs MY and R0 about channels of $widths um"

# KEEP-OUTS
set covered 0
foreach {west east} $stacks {
  set x0 [[[lindex $west 1] getBBox] xMax]
  set x1 [[[lindex $east 1] getBBox] xMin]
  set top [expr {max([[[lindex $west 1] getBBox] yMax], [[[lindex $east 1] getBBox] yMax])}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= [$core yMin] && [$box yMax] >= $top} {
      incr covered
      break
    }
  }
}
check keep_outs [expr {$covered == [llength $stacks] / 2}] "$covered of [expr {[llength $stacks] / 2}] macro channels under a placement blockage with its mouth"

# PINS
set north {}
set order [open $order_file]
foreach line [split [read $order] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend north $line }
}
close $order

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { return $box }
  }
  return ""
}

set in_order 1
set order_detail ""
set on_edge 1
set previous ""
set pitch_ok 1
foreach port $north {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { set on_edge 0; continue }
  set box [pin_box $bterm]
  if {$box eq "" || [$box yMax] != [$die yMax] || [[$box getTechLayer] getName] ne $north_layer} { set on_edge 0; continue }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$previous ne ""} {
    if {$x <= $previous && $in_order} {
      set in_order 0
      set order_detail ", $port lies west of $previous_port"
    }
    if {abs([um [expr {$x - $previous}]] - $pin_pitch) > 0.002} { set pitch_ok 0 }
  }
  set previous $x
  set previous_port $port
}
set first_box [pin_box [$block findBTerm [lindex $north 0]]]
set last_box [pin_box [$block findBTerm [lindex $north end]]]
set centre_error [expr {[um [expr {([$first_box xMin] + [$last_box xMax]) / 2}]] - $die_width / 2}]
check north_pins [expr {$on_edge && [llength $north] == 268}] "[llength $north] pins of the pin-order file on $north_layer at the north edge"
check north_order [expr {$in_order && $pitch_ok && abs($centre_error) < 0.1}] [format "west to east in file order at %.3f um, centred within %.3f um%s" $pin_pitch $centre_error $order_detail]

set sides_ok 1
set side_detail {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} { set sides_ok 0; lappend side_detail "$name unplaced"; continue }
  set side north
  foreach pattern $west_pins { if {[string match $pattern $name]} { set side west } }
  foreach pattern $east_pins { if {[string match $pattern $name]} { set side east } }
  switch $side {
    west  { set ok [expr {[$box xMin] == [$die xMin]}] }
    east  { set ok [expr {[$box xMax] == [$die xMax]}] }
    north { set ok [expr {[lsearch -exact $north $name] >= 0}] }
  }
  if {!$ok} { set sides_ok 0; lappend side_detail "$name off the $side edge" }
}
check pin_sides $sides_ok "clock, reset, TAP and scan inputs west, scan outputs east [join [lrange $side_detail 0 4] {, }]"

# PORT STRIP
# Every stream and status pin flop and every skid-buffer flop lies inside the strip under the north pins
source flow/port_strip.tcl
set strip [port_strip_box]
lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
set strip_members [port_strip_members]
set outside {}
foreach inst $strip_members {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] eq "NONE" || [$box xMin] < $strip_x0 || [$box xMax] > $strip_x1 || [$box yMin] < $strip_y0 || [$box yMax] > $strip_y1} {
    lappend outside [$inst getName]
  }
}
check port_strip [expr {[llength $strip_members] > 0 && [llength $outside] == 0}] [format "%d of %d pin and skid-buffer flops outside the strip %.1f um deep %s" \
  [llength $outside] [llength $strip_members] [um [expr {$strip_y1 - $strip_y0}]] [lrange $outside 0 3]]

# ROUTING LAYERS
set top_pin_ok 1
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {$box ne "" && [$bterm getSigType] ni {POWER GROUND}} {
    if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} { set top_pin_ok 0 }
  }
}
set layers_ok [expr {[lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7" && $top_signal_layer eq "M7"}]
check routing_layers [expr {$layers_ok && $top_pin_ok}] "signals and clocks on $signal_layers, no signal pin above $top_signal_layer"

# SUPPLY
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VDD")} { incr open_supply }
    if {$type eq "GROUND" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VSS")} { incr open_supply }
  }
}
check supply [expr {$open_supply == 0}] "$open_supply supply pins off VDD and VSS"

# SCAN CHAINS
# Each chain is traced from its scan_in pin through SI and QN, and through any buffers and inverters on the
# way, to its scan_out pin. Repair also puts clock inverters and hold buffers on data nets, so they count too.
proc scan_reach {net} {
  set frontier [list $net]
  set flop ""
  set ports {}
  while {[llength $frontier]} {
    set reached {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] { lappend ports [$bterm getName] }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { set flop $inst }
        if {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          lappend reached [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $reached
  }
  list $flop $ports
}

# The port that a clock pin hangs on, back through the tree's buffers and inverters
proc clock_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match DFF* $master]} {
    set skip [expr {[clock_port [[$inst findITerm CLK] getNet]] eq "tck"}]
    foreach pattern $scan_skip { if {[string match $pattern [$inst getName]]} { set skip 1 } }
    if {!$skip} { lappend unscanned [$inst getName] }
  }
}
set lengths {}
set traced 0
set chain_detail {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ports {}
  while {$length <= $scan_flops} {
    lassign [scan_reach $net] next ports
    if {$next eq ""} break
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {[lsearch -exact $ports "scan_out\[$chain\]"] < 0} {
    lappend chain_detail "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$last ne "" && [string match $scan_sync [$last getName]]} {
    lappend chain_detail "chain $chain ends on [$last getName]"
  }
  lappend lengths $length
  incr traced $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check scan_chains [expr {[llength $chain_detail] == 0 && $traced == $scan_flops && $scan_flops > 0}] "$traced of $scan_flops scan flops on $scan_chains chains [join [lrange $chain_detail 0 3] {, }]"
check scan_balance [expr {$spread <= 2}] "chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
check scan_coverage [expr {[llength $unscanned] == 0}] "[llength $unscanned] flops outside the TAP left unscanned [lrange $unscanned 0 3]"

set direct 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr direct }
}
check scan_enable_tree [expr {$direct == 0}] "$direct scan flops on the scan_en pin itself"

puts "check_floorplan: [expr {$checks - [llength $failures]}] passed, [llength $failures] failed"
if {[llength $failures]} { exit 1 }
