# SLOW BANK RESPONSE REGISTER
# The register behind rs_data[0] of the second bank takes 600 ps from its clock to its
# output, as a weak register far from the bank's pin edge would.
set boundary [get_pins {u_bank1/rs_data\[0\]}]
set path [lindex [find_timing_paths -path_delay max -through $boundary] 0]
set start [get_property $path startpoint]
set register [get_cells -of_objects $start]
foreach pin [get_pins -of_objects $register] {
  set name [get_property $pin lib_pin_name]
  if {$name eq "CLK"} {
    set clock_pin $pin
  } elseif {$name eq "QN"} {
    set output_pin $pin
  }
}
set_assigned_delay -cell -from $clock_pin -to $output_pin 600
puts "bad input: [get_full_name $clock_pin] to [get_full_name $output_pin] 600 ps"
