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
set set_powers [dict create]
set partition_insts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    dict set set_powers $inst 0.004
  } elseif {$master in $partitions} {
    set power_file [open $::env(BUILD)/$master/ir_power.txt]
    dict set set_powers $inst [string trim [read $power_file]]
    close $power_file
    lappend partition_insts $inst
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $set_powers $inst]
}
report_power

# The parent's analysis takes this level at the power that this one draws: the timer's power
# of the level's own cells, with each SRAM and partition at the power set above in place of
# its timing view's. The kit's SRAM views give a bank's nine SRAMs 27.8 mW, against 36 mW at
# 4 mW each.
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
dict for {inst power} $set_powers {
  set timer_power [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 3]
  set total [expr {$total - $timer_power + $power}]
}

# SUPPLY PINS OF THE PARTITIONS
# A partition's supply pins are the shapes of its abstract's supply pins (its M6 straps), which
# the top's M7 straps reach through via arrays over the partition. The analysis draws the
# partition's current evenly from the grid nodes on those shapes, and the partition's row in
# the voltage file holds the worst of those nodes. A partition's own analysis is fed at the
# same pins, so its cells see the drop there plus its own.
set supply 0.70
foreach inst $partition_insts {
  set master [$inst getMaster]
  set box [$inst getBBox]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin is not connected"
    }
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
        incr shapes
      }
    }
    set layers [lsort -unique $layers]
    set vias 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax] ||
            [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] in $layers} {
          incr vias
        }
      }
    }
    if {$shapes == 0 || $vias == 0} {
      error "[$inst getName]/$pin: $shapes pin shapes, $vias vias from the top's grid onto them"
    }
    puts [format "IR %s %s: %.2f mW drawn from %d %s pin shapes, which %d via arrays of the top's grid reach" \
      [$inst getName] [$net getName] [expr {1000 * [dict get $set_powers $inst]}] $shapes [join $layers /] $vias]
  }
}

# STATIC DROP
# The level is fed along its supply pins, the straps of its top grid layer, as its parent
# or the package feeds it. The worst drop is that of the level's own cells and SRAMs; each
# partition's is given at its supply pins, with its own analysis's worst drop added.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -strap_track_pitch 1
set partition_names [lmap inst $partition_insts {$inst getName}]
set own_drops [dict create]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $results/ir_$net.csv
  set worst 0.0
  set at_pins [dict create]
  set csv [open $results/ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set name [lindex $fields 0]
    if {$name in $partition_names} {
      if {[lindex $fields 1] eq $net} {
        dict set at_pins $name $drop
      }
      continue
    }
    set worst [expr {max($worst, $drop)}]
  }
  close $csv
  dict set own_drops $net $worst
  puts [format "IR %s worst drop %.2f mV, %.2f%% of %.2f V, budget %.1f%%" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply}] $supply $ir_budget]

  foreach inst $partition_insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $at_pins $name]} {
      error "no $net row of $name in $results/ir_$net.csv"
    }
    set drop [dict get $at_pins $name]
    set drop_file [open $::env(BUILD)/$master/ir_drop.txt]
    set inside [dict create {*}[read $drop_file]]
    close $drop_file
    if {![dict exists $inside $net] || ![dict exists $inside budget]} {
      error "no $net drop or budget in $::env(BUILD)/$master/ir_drop.txt"
    }
    set sum [expr {$drop + [dict get $inside $net]}]
    puts [format "IR %s %s drop at its supply pins %.2f mV, %.2f%%, budget %.1f%%;\
 with its own %.2f mV, %.2f mV, %.2f%% of %.2f V, budget %.1f%%" $net $name [expr {1000 * $drop}] \
      [expr {100 * $drop / $supply}] $ir_budget [expr {1000 * [dict get $inside $net]}] [expr {1000 * $sum}] \
      [expr {100 * $sum / $supply}] $supply [expr {$ir_budget + [dict get $inside budget]}]]
  }
}

# For the parent's analysis: this level's power, and its worst drops with its budget
set drop_file [open $results/ir_drop.txt w]
puts $drop_file "VDD [dict get $own_drops VDD]\nVSS [dict get $own_drops VSS]\nbudget $ir_budget"
close $drop_file
set power_file [open $results/ir_power.txt w]
puts $power_file $total
close $power_file
