set lib_dir $::env(LIB_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
suppress_msg 1212

# LIBRARIES AND NETLIST
set sequential_dir [expr {[info exists ::env(SEQUENTIAL_DIR)] ? $::env(SEQUENTIAL_DIR) : $lib_dir}]
foreach vt {LVT SLVT} {
  read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog $views/ixora_pru.v
link_design ixora_pru
read_spef $views/ixora_pru_$corner.spef

proc ps {seconds} { format %.2f [sta::time_sta_ui $seconds] }

# The tree is built, so the mean-arrival helper gives every port delay its reference pin
if {$::env(SESSION) eq "sdc"} {
  set ::clock_tree_built 1
  puts "sdc begin"
  if {[catch {read_sdc $::env(SDC)} message]} {
    puts "sdc error $message"
    exit 1
  }
  puts "sdc end"
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $::env(NORMALIZED)
  set text [read [open $::env(NORMALIZED)]]
  foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[info exists seen($clock,$pin)]} continue
    set seen($clock,$pin) 1
    set scratch $::env(NORMALIZED).arrival
    sta::redirect_file_begin $scratch
    report_arrival -digits 3 [sta::find_pin $pin]
    sta::redirect_file_end
    set arrival [read [open $scratch]]
    if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival -> early late]} {
      puts "reference $clock $pin [format %.2f [expr {($early + $late) / 2}]]"
    } else {
      puts "reference $clock $pin none [string map {\n { }} $arrival]"
    }
  }
  puts "session done"
  exit 0
}

# PORT TIMING FROM THE CLOCK EDGE
# Constraints are read before the tree counts as built, so the port delays carry no reference pin and can be
# replaced. Every port is then timed from the clk edge at its pin, at zero slew, zero external load and without
# clock uncertainty, as the timing model is, because the SoC adds its own uncertainty.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set period [sta::time_sta_ui [[sta::find_clock clk] period]]
set inputs [get_ports $::env(INPUT_PORTS)]
set outputs [get_ports $::env(OUTPUT_PORTS)]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_input_transition 0 [all_inputs]
set_load 0 $outputs
set_clock_uncertainty 0 [all_clocks]

# slack and data arrival of the worst path on clk, taken at once because the next search frees its path ends
proc worst {side args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    if {[get_name [$path_end target_clk]] ne "clk"} continue
    set slack [ps [$path_end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [ps [$path_end data_arrival_time]]] }
  }
  return $worst
}

foreach port $inputs {
  set setup [worst max -from $port]
  set hold [worst min -from $port]
  if {$setup eq "" || $hold eq ""} {
    puts "input [get_full_name $port] unconstrained"
    continue
  }
  puts "input [get_full_name $port] setup [format %.2f [expr {$period - [lindex $setup 0]}]] hold [format %.2f [expr {-[lindex $hold 0]}]]"
}
foreach port $outputs {
  set late [worst max -to $port]
  set early [worst min -to $port]
  if {$late eq "" || $early eq ""} {
    puts "output [get_full_name $port] unconstrained"
    continue
  }
  puts "output [get_full_name $port] late [lindex $late 1] early [lindex $early 1]"
}
puts "session done"
