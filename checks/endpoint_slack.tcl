# Every setup endpoint of one mode at SS under SLACK_MAX ps (default 0), on the layout and parasitics of a
# sign-off run; CHECK=hold CORNER=FF gives the hold endpoints at FF instead
set run $::env(SIGNOFF_RUN)
set mode $::env(MODE)
set out [open $::env(OUT) w]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set delay [expr {[info exists ::env(CHECK)] && $::env(CHECK) eq "hold" ? "min" : "max"}]

# LIBRARIES
# The sign-off run's own copies of the sequential views, the rest from the platform
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $run/liberty/*/*/*/*/*/*/*/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# LAYOUT AND CONSTRAINTS
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ENDPOINTS
set count 0
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max] {
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  puts $out "[format %.1f $slack] $endpoint $startpoint"
  incr count
}
close $out
puts "endpoint_slack: $count $delay endpoints under $slack_max ps in $mode at $corner"
