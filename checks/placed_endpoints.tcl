# Every setup endpoint of the functional mode at SS under SLACK_MAX ps (default 0) on a placed database, with
# placement parasitics and ideal clocks, in the form that endpoint_units.py reads
source flow/config.tcl
source flow/setup.tcl
read_db $::env(DB)
read_sdc constraints/func.sdc
estimate_parasitics -placement

set out [open $::env(OUT) w]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]

# ENDPOINTS
set count 0
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max] {
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  puts $out "[format %.1f $slack] $endpoint $startpoint"
  incr count
}
close $out
puts "placed_endpoints: $count endpoints under $slack_max ps"
