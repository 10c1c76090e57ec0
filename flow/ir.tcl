source flow/setup.tcl
read_db $results/place.odb
read_sdc $::env(SDC)
set block [ord::get_db_block]

# POWER AT TT
# Inputs toggle at 20% of the clock rate; each SRAM takes 4 mW and each partition the power
# of its own analysis.
source $platform/setRC.tcl
set_wire_rc -signal -layers $wire_layers_signal
set_wire_rc -clock -layer $wire_layer_clock
estimate_parasitics -placement
set_power_activity -input -activity 0.2
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.004
  } elseif {$master in $partitions} {
    set power_file [open $::env(BUILD)/$master/ir_power.txt]
    set_pdnsim_inst_power -inst [$inst getName] -power [string trim [read $power_file]]
    close $power_file
  }
}
report_power

# STATIC DROP
# The level is fed along its supply pins, the straps of its top grid layer, as its parent
# or the package feeds it.
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -strap_track_pitch 1
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $results/ir_$net.csv
  set worst 0.0
  set csv [open $results/ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $csv
  puts [format "IR %s worst drop %.2f mV, %.2f%% of %.2f V, budget %.1f%%" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply}] $supply $ir_budget]
}

# Total power for the parent's analysis
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set power_file [open $results/ir_power.txt w]
puts $power_file $total
close $power_file
