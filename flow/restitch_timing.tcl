source flow/config.tcl
source flow/setup.tcl
source flow/view_modes.tcl
set layout $::env(TIMING_LAYOUT)
read_db $flow_dir/$layout.odb
set reports $flow_dir/reports

# WIRES AND MODES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/${layout}_restitch.spef
read_view_modes $flow_dir/${layout}_restitch.spef

# WORST SLACK BY SCENE
set out [open $reports/restitch_timing_$layout.rpt w]
foreach scene {ss ff shift_ss shift_ff} {
  foreach side {max min} check {setup hold} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] 0]
    puts $out [format "%-9s %-6s %8.1f ps  %s" $scene $check [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}
close $out

# SCAN HOPS OF THE PLAN
set out [open $reports/restitch_hops_$layout.rpt w]
set plan [open $::env(RESTITCH_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line]} continue
  set pin [get_pins "[lindex $line 0]/SI"]
  foreach scene {ss ff shift_ss shift_ff} {
    with_output_to_variable text {
      report_checks -path_delay min_max -to $pin -scenes $scene -format full_clock -digits 1
    }
    puts $out $text
  }
}
close $plan
close $out

# SYNCHRONIZER FIRST STAGES
# Every first stage reaches its next stage through an inverting gate, because the scan flops have QN only;
# that gate and its wires come out of the first stage's resolution time
set block [ord::get_db_block]
set out [open $reports/restitch_sync_paths_$layout.rpt w]
foreach inst [$block getInsts] {
  if {![regexp {^(.*_sync)\.first\$} [$inst getName] -> prefix]} continue
  foreach next {q port_rst_n} {
    set pins [get_pins -quiet "$prefix.$next\$*/D"]
    if {[llength $pins] == 0} continue
    with_output_to_variable text {
      report_checks -path_delay max -from [get_pins "[$inst getName]/CLK"] -to $pins -scenes ss -fields {slew cap} -digits 1
    }
    puts $out $text
  }
}
close $out
