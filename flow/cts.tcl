source flow/setup.tcl
read_db $results/stitch.odb
read_flow_sdc
set block [ord::get_db_block]
set start [clock seconds]
set_flow_wires
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# SRAM CLOCKS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# their registers. Their clock pins are taken off here and joined to the register tree
# after it is built.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set clock_pin [$inst findITerm clk]
    lappend rams [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

# TREE
# The tree runs on M5 at its own resistance, 19 ohm/um, rather than the platform's
# estimate of 51, from a BUFx12 root. Skew is bounded so that the builder does not spend
# it on data paths.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
puts "TIME clock tree [expr {[clock seconds] - $start}] s"

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM is clocked with the registers that drive most of its input pins: it gets a
# buffer of its own beside theirs, of the same cell and on the same net, so that it shares
# their arrival without loading their leaf net.
proc input_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A register behind a clock gate stands for the net that feeds the gate: the SRAM must
# see every edge, whatever the gate's enable.
proc ungated_net {net} {
  set start $net
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $start
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver findITerm CLK] getNet]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return $start
    }
    set net [[$driver findITerm A] getNet]
  }
  return $start
}

set db [ord::get_db]
foreach item $rams {
  lassign $item ram root_net
  set leaves [dict create]
  foreach iterm [$ram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set register [input_register $net]
    if {$register ne ""} {
      set leaf [[$register findITerm CLK] getNet]
      if {$leaf ne "NULL"} {
        set leaf [ungated_net $leaf]
        dict incr leaves [$leaf getName]
      }
    }
  }
  set clock_pin [$ram findITerm clk]
  if {[dict size $leaves] == 0} {
    $clock_pin connect $root_net
    puts "CLOCK [$ram getName] has no input register, back on [$root_net getName]"
    continue
  }
  set leaf_name [lindex [lsort -integer -stride 2 -index 1 -decreasing $leaves] 0]
  set leaf [$block findNet $leaf_name]
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    $clock_pin connect $leaf
    puts "CLOCK [$ram getName] on $leaf_name, which no buffer drives"
    continue
  }
  set ram_name [regsub -all {[^A-Za-z0-9]+} [$ram getName] _]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clock_buffer_$ram_name]
  set ram_clock [odb::dbNet_create $block clock_$ram_name]
  $ram_clock setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $ram_clock
  $clock_pin connect $ram_clock
  set pin_box [$clock_pin getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "CLOCK [$ram getName] on [$buffer getName] ([[$leaf_driver getMaster] getName]), beside the leaf\
 [$leaf_driver getName] of [dict get $leaves $leaf_name] of its input registers"
}
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Port delays follow the tree from here on: the constraints are read again with the tree
# built, so that they count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# INSERTION DELAY
foreach clock [all_clocks] {
  foreach name $corners {
    puts [format "CLOCK %s insertion at %s: %.1f ps mean at the registers" [get_name $clock] $name \
      [mean_clock_arrival [get_name $clock] $name]]
  }
}
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# TIMING REPAIR
# Setup at the slow corner and hold at both, with a hold margin for what routing and the
# fast corner's extraction may take away. Each SRAM input needs about 50 ps of hold and each
# data input port about as much against the derated tree, so hold repair may add buffers
# up to half the cell count rather than the default fifth.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
detailed_placement
check_placement
global_connect
puts "TIME timing repair [expr {[clock seconds] - $start}] s"

# REPORT
estimate_parasitics -placement
source flow/report.tcl

write_db $results/cts.odb
write_def $results/cts.def
