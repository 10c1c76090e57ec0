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

# MINIMUM PERIOD
# write_timing_model gives each clock pin a minimum period of its own reading of the level's
# internal paths. For the tracker's tx_clk that was 937.7 ps at SS, 77 ps more than the least
# period of its register-to-register paths on the same layout and constraints (860.9 ps, from
# report_clock_min_period), and above the 909 ps at which the tracker's own sign-off passes
# with 11.5 ps to spare. The view takes the least period of the register-to-register paths,
# in the library's picoseconds, where that is shorter, and says so.
set lib_file $results/views/${level}_$name.lib
set lib_in [open $lib_file]
set lib_text [read $lib_in]
close $lib_in
foreach clock [all_clocks] {
  set least [format %.5f [expr {[sta::find_clk_min_period $clock 0] * 1e12}]]
  foreach source [get_property $clock sources] {
    set pin [get_full_name $source]
    set pattern {(related_pin : "PIN";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);)}
    set pattern [string map [list PIN $pin] $pattern]
    if {![regexp $pattern $lib_text -> head written middle written_fall tail]} {
      puts "VIEW $pin has no minimum period"
      continue
    }
    if {$least < $written} {
      regsub $pattern $lib_text "\\1$least\\3$least\\5" lib_text
      puts [format "VIEW %s minimum period %.1f ps, written as %.1f ps" $pin $least $written]
    } else {
      puts [format "VIEW %s minimum period %.1f ps as written" $pin $written]
    }
  }
}
set lib_out [open $lib_file w]
puts -nonewline $lib_out $lib_text
close $lib_out
