if {[catch {read_liberty $::env(LIBERTY)} message]} {
  puts "liberty error $message"
  exit 1
}
set library [file rootname [file tail $::env(LIBERTY)]]
foreach pin [get_lib_pins $library/ixora_pru/*] {
  puts "pin [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
}
puts "session done"
