source flow/setup.tcl
read_db $results/scan.odb
read_sdc $::env(SDC)
set block [ord::get_db_block]
set start [clock seconds]

# WIRES
# Signal wires are estimated on the layers that carry most of them, the clock on M5,
# where the tree will run.
source $platform/setRC.tcl
set_wire_rc -signal -layers $wire_layers_signal
set_wire_rc -clock -layer $wire_layer_clock
set_routing_layers -signal $routing_layers -clock $routing_layers

# PORT BUFFERS
# Every switching port meets a buffer or an inverter rather than logic. A port whose net
# has neither gets a buffer, which is kept from later repairs. Clock ports get the root of
# their tree, and the scan inputs of the level's own chains their buffers when the chains
# are stitched; the scan ports of the partitions' chains get theirs here.
set stitched_ports {}
foreach {chain clock} $scan_chains {
  lappend stitched_ports "scan_in\[$chain\]"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
set port_buffer_insts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports ||
      $name in $stitched_ports || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set port [get_ports [string map {\[ \\[ \] \\]} $name]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $port \
      -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  incr port_buffers
  dict set port_buffer_insts $name [$block findInst [get_full_name $buffer]]
}
puts "PORT BUFFERS $port_buffers added"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
puts "TIME global placement [expr {[clock seconds] - $start}] s"

# PORT BUFFERS AT THEIR PINS
# Where the settings ask for it, each port buffer is moved onto its pin, within the core,
# and legalized there by the next detailed placement.
if {[info exists port_buffers_at_pins] && $port_buffers_at_pins} {
  set core [$block getCoreArea]
  dict for {name buffer_inst} $port_buffer_insts {
    set pin [[$block findBTerm $name] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer_inst getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer_inst getMaster] getHeight])}]
    $buffer_inst setLocation $x $y
  }
  puts "PORT BUFFERS [dict size $port_buffer_insts] moved to their pins"
}

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
puts "TIME design repair [expr {[clock seconds] - $start}] s"

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
puts "TIME timing repair [expr {[clock seconds] - $start}] s"

# TIMING AT SS
estimate_parasitics -placement
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if {[llength $path] > 0} {
    puts [format "TIMING %s WNS %.1f ps" $name [get_property [lindex $path 0] slack]]
  }
  set tns 0.0
  foreach failing [find_timing_paths -path_group $name -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set tns [expr {$tns + [get_property $failing slack]}]
  }
  puts [format "TIMING %s TNS %.1f ps" $name $tns]
  set path [find_timing_paths -path_group $name -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -sort_by_slack -group_path_count 1]
  if {[llength $path] > 0} {
    puts [format "TIMING %s WNS %.1f ps register to register" $name [get_property [lindex $path 0] slack]]
  }
}
puts "TIMING all clocks:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 3 -format end

# UTILIZATION AND VT
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
puts [format "CELLS %d placed, %d SLVT (%.1f%%)" $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
puts [format "UTILIZATION placed %.1f%% (%.1f um2 of cells in %.1f um2)" [expr {100.0 * $cell_area / $free_area}] \
  $cell_area $free_area]

# GLOBAL ROUTE
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt
report_wire_length -summary -global_route
puts "TIME global route [expr {[clock seconds] - $start}] s"

# New buffers and sized cells join the supply nets.
global_connect

write_db $results/place.odb
write_def $results/place.def
