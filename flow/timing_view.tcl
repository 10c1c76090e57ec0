source flow/setup.tcl
read_db $results/place.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# A driving cell on the ports would count into every arc of the view, so the view is written
# from a copy of the SDC without set_driving_cell.
file mkdir $results/views
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_out [open $results/views/${level}_view.sdc w]
foreach line [split $sdc_text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::no_port_drivers 1
read_sdc $results/views/${level}_view.sdc

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -signal -layers $wire_layers_signal
set_wire_rc -clock -layer $wire_layer_clock
estimate_parasitics -placement

# VIEW OF ONE CORNER
set name [string tolower $corner]
write_timing_model -library_name ${level}_$name $results/views/${level}_$name.lib
