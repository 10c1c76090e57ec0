source flow/setup.tcl
read_db $results/$::env(VIEW_STAGE).odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# A driving cell on the ports would count into every arc of the view, so the view is written
# from a copy of the SDC without set_driving_cell. Behind the tree the port delays count from
# the mean clock arrival, as the constraints say.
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
set routed [expr {$::env(VIEW_STAGE) eq "final"}]
set ::clock_tree_built $routed
set ::no_port_drivers 1
read_sdc $results/views/${level}_view.sdc

# PARASITICS
# A routed partition is extracted with the platform's rules, and its SPEF of this corner is
# written beside the view; ASAP7 has one set of rules, so the corners share the wires.
set name [string tolower $corner]
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/views/${level}_$name.spef
  read_spef $results/views/${level}_$name.spef
} else {
  set_flow_wires
  estimate_parasitics -placement
}

# VIEW OF ONE CORNER
write_timing_model -library_name ${level}_$name $results/views/${level}_$name.lib
