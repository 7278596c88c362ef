# CLOCK GATE PLACEMENT
# Global placement leaves a gate between its enable's source and its registers. Each gate goes to the centre
# of the registers below it, through any buffers, or of its gates where it drives only gates, so that the
# tree branches from inside its group. A macro's gate stays beside its macro. The gates then keep their
# size, because repair upsized a gate after the tree and legalization moved it out of its group.
proc gate_sinks {gate} {
  set registers {}
  set gates {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal]} { lappend frontier [$pin getNet] }
        }
      } elseif {[string match ICG* $master]} {
        lappend gates $load
      } else {
        lappend registers $load
      }
    }
  }
  expr {[llength $registers] ? $registers : $gates}
}

proc place_gates {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [gate_sinks $inst]
    if {![llength $sinks] || [lsearch -exact [lmap sink $sinks { [$sink getMaster] isBlock }] 1] >= 0} continue
    $inst setLocation {*}[mean_location $sinks]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
}
