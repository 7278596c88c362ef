set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_def $::env(DEF)

# CLOCK ARRIVALS AT SS
# The constraints' own helper measures each register's clock latency, midway between early and late, as the
# port budgets count it
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# A sign-off run's extracted parasitics of this layout where the rule gives them. The placement estimate takes
# the platform's clock wire resistance, which puts every arrival about 100 ps later than extraction.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics extracted, $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} { error "port_clocks: no register of clk has a propagated clock arrival" }

set arrival {}
dict for {pin corners} $pins {
  dict set arrival [string map {\\ {}} [get_full_name [$pin instance]]] [expr {1e12 * [lindex [dict values $corners] 0]}]
}
set times [dict values $arrival]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

# PORT REGISTERS
# The registers that the stream inputs reach and those that drive the stream and status outputs, traced
# through buffers and logic in the layout
proc sequential {inst} {
  regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]
}

proc plain {name} {
  string map {\\ {}} $name
}

set block [ord::get_db_block]
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL"} continue
  foreach pattern {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready} {
    if {[string match $pattern $name]} { lappend forward [$bterm getNet] }
  }
  foreach pattern {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser status_*} {
    if {[string match $pattern $name]} { lappend backward [$bterm getNet] }
  }
}

set found {}
set seen {}
while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { dict set found [plain [$inst getName]] 1 }
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend forward [$pin getNet] }
    }
  }
}
set seen {}
while {[llength $backward]} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      dict set found [plain [$inst getName]] 1
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend backward [$pin getNet] }
    }
  }
}

set port_registers {}
dict for {cell_name unused} $found {
  if {[dict exists $arrival $cell_name]} { dict set port_registers $cell_name [dict get $arrival $cell_name] }
}

set port_times [dict values $port_registers]
puts "registers [llength $times]"
puts [format "mean_ps %.1f" $mean]
puts [format "min_ps %.1f" [tcl::mathfunc::min {*}$times]]
puts [format "max_ps %.1f" [tcl::mathfunc::max {*}$times]]
puts "port_registers [dict size $port_registers]"
if {[dict size $port_registers]} {
  puts [format "port_min_ps %.1f" [tcl::mathfunc::min {*}$port_times]]
  puts [format "port_max_ps %.1f" [tcl::mathfunc::max {*}$port_times]]
  set ranked [lsort -real -decreasing -index 0 [lmap {cell time} $port_registers { list [expr {abs($time - $mean)}] $cell $time }]]
  foreach entry [lrange $ranked 0 2] {
    puts [format "worst %s at %.1f ps, %.1f ps off the mean" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
  }
}

# CLOCK GATES AND TREE DEPTH
# Each gate's registers are found down its output through the tree's buffers and inverters, stopping at the
# next gate. A gate must stand inside the box of its own registers, widened by two rows, except a macro's gate,
# which stands beside its macro.
proc tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

set gates 0
set outside {}
set macro_gates 0
set largest 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set sinks {}
  set frontier [list [[$inst findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[tree_cell $load]} {
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal]} { lappend frontier [$pin getNet] }
        }
      } elseif {![string match ICG* [[$load getMaster] getName]]} {
        lappend sinks $load
      }
    }
  }
  if {![llength $sinks]} continue
  set largest [expr {max($largest, [llength $sinks])}]
  if {[llength [lsearch -all -inline [lmap sink $sinks { [$sink getMaster] isBlock }] 1]]} {
    incr macro_gates
    continue
  }
  set margin [expr {2 * 270}]
  set x0 [expr {[tcl::mathfunc::min {*}[lmap sink $sinks { [$sink getBBox] xMin }]] - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap sink $sinks { [$sink getBBox] yMin }]] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap sink $sinks { [$sink getBBox] xMax }]] + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap sink $sinks { [$sink getBBox] yMax }]] + $margin}]
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
    lappend outside [plain [$inst getName]]
  }
}

# Depth counts the cells between the clk port and a register's clock pin
set depth {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set levels 0
  while {$net ne "NULL" && ![llength [$net getBTerms]] && $levels < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    incr levels
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set pin [$driver findITerm $input]
    if {$pin eq "NULL"} {
      set pin ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK"} { set pin $candidate }
      }
      if {$pin eq ""} break
    }
    set net [$pin getNet]
  }
  lappend depth $levels
}
puts "gates $gates"
puts "macro_gates $macro_gates"
puts "gate_registers_max $largest"
puts "gates_outside [llength $outside]"
foreach name [lrange $outside 0 4] { puts "outside $name" }
puts "depth_min [tcl::mathfunc::min {*}$depth]"
puts "depth_max [tcl::mathfunc::max {*}$depth]"
