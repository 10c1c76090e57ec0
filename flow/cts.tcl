source flow/setup.tcl
read_db $results/stitch.odb
set_repair_tradeoff
read_flow_sdc
set block [ord::get_db_block]
set start [clock seconds]
set_flow_wires
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# SRAM CLOCKS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# their registers by no plan. Their clock pins are taken off here, and each gets a branch
# of its own with a planned lead once the tree is built.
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

# SRAM CLOCK BRANCHES
# Each SRAM is clocked sram_clock_lead ahead of the registers that drive its input pins
# (the derivation is in the level's settings and in the specification's clock plan): its
# clock pin gets one buffer of its own, or two in series, fed from the tree at the level
# whose arrival, with those buffers and their wire, comes nearest the target. The candidates are the nets above
# the input registers' leaf, from the net that feeds their leaf buffer (or their clock
# gate, since the SRAM must see every edge) up to the root; each is tried with the
# timer on placement wires, and the nearest kept.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_inst $net]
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

# The tree nets from a register's clock pin up to the root, without the nets behind a
# clock gate: the first is the net that feeds the register's leaf buffer or its gate.
proc ungated_tree_nets {clock_net} {
  set nets {}
  set net $clock_net
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      lappend nets $net
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set nets {}
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      break
    }
    if {$depth > 0} {
      lappend nets $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}

# A pin's late clock arrival, at the slow corner.
proc pin_arrival {inst pin} {
  set value [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  return [expr {$value eq "" ? "" : double($value)}]
}

set_propagated_clock [all_clocks]
set db [ord::get_db]
set_flow_wires
estimate_parasitics -placement
foreach item $rams {
  set lead_master [$db findMaster $sram_clock_buffer]
  lassign $item ram root_net
  set ram_name [regsub -all {[^A-Za-z0-9]+} [$ram getName] _]
  set clock_pin [$ram findITerm clk]

  # Input registers and their mean clock arrival at the slow corner
  set registers {}
  foreach iterm [$ram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [input_register [$iterm getNet]]
    if {$register ne "" && $register ni $registers} {
      lappend registers $register
    }
  }
  if {[llength $registers] == 0} {
    error "SRAM [$ram getName] has no input register to lead"
  }
  set sum 0.0
  set leaves [dict create]
  foreach register $registers {
    set sum [expr {$sum + [pin_arrival $register CLK]}]
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
  }
  set register_arrival [expr {$sum / [llength $registers]}]
  set target [expr {$register_arrival - $sram_clock_lead}]
  set leaf_name [lindex [lsort -integer -stride 2 -index 1 -decreasing $leaves] 0]
  set candidates [ungated_tree_nets [$block findNet $leaf_name]]

  # One or two buffers in series beside the SRAM's clock pin, tried on each candidate net
  set first [odb::dbInst_create $block $lead_master clock_lead_$ram_name]
  set second [odb::dbInst_create $block $lead_master clock_lead2_$ram_name]
  set middle [odb::dbNet_create $block clock_lead_net_$ram_name]
  set ram_clock [odb::dbNet_create $block clock_$ram_name]
  foreach net [list $middle $ram_clock] {
    $net setSigType CLOCK
  }
  [$first findITerm Y] connect $ram_clock
  [$second findITerm Y] connect $middle
  $clock_pin connect $ram_clock
  set pin_box [$clock_pin getBBox]
  foreach buffer [list $first $second] {
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  }
  set best ""
  set best_error inf
  set tried {}
  foreach net $candidates {
    foreach stages {1 2} {
      if {$stages == 1} {
        [$first findITerm A] connect $net
      } else {
        [$first findITerm A] connect $middle
        [$second findITerm A] connect $net
      }
      estimate_parasitics -placement
      set arrival [pin_arrival $ram clk]
      [$first findITerm A] disconnect
      [$second findITerm A] disconnect
      if {$arrival eq ""} {
        continue
      }
      lappend tried [format "%s x%d %.1f" [$net getName] $stages $arrival]
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best [list $net $stages]
        set best_error $error
        set best_arrival $arrival
      }
    }
  }
  if {$best eq ""} {
    error "SRAM [$ram getName]: no tree net above its input registers gives its clock an arrival"
  }
  lassign $best net stages
  if {$stages == 1} {
    [$first findITerm A] connect $net
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle
  } else {
    [$first findITerm A] connect $middle
    [$second findITerm A] connect $net
  }
  puts [format "CLOCK %s on %d buffer(s) from %s: %.1f ps at SS, %.1f ps ahead of its %d input registers (target %.1f)" \
    [$ram getName] $stages [$net getName] $best_arrival [expr {$register_arrival - $best_arrival}] \
    [llength $registers] $sram_clock_lead]
  puts "CLOCK   tried: [join $tried {, }]"
}

estimate_parasitics -placement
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
