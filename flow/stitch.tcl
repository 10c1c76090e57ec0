source flow/setup.tcl
read_db $results/place.odb
read_flow_sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK OF EACH SCAN FLOP
# A flop's clock is the port that its clock pin reaches through buffers, inverters and
# clock gates. In shift mode every gate is open (its SE pin is scan_en), so all flops of
# one clock shift together and no chain needs a lockup latch inside one clock.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend flops_by_clock $clock $inst
}
dict for {clock flops} $flops_by_clock {
  puts "SCAN clock $clock: [llength $flops] scan flops"
}

# CLOCK GATE OF EACH FLOP
# The clock gate (ICG cell) that a flop's clock passes through, or "" for a flop on the
# free tree. The tree builder gives each gate a subtree of its own, balanced only coarsely
# against the others, so flops of one gate share leaves and lie within a few picoseconds of
# each other, while two gates' flops may lie 30 ps apart. In the bank ordered by place
# alone, 1,078 links had less than the 10 ps hold margin at FF before repair (and took
# 1,896 hold buffers in the end); all but one joined flops of two gates, since the chain ran
# through interleaved gated arrays.
proc clock_gate {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# ORDER BY CLOCK GATE AND PLACE
# The chain visits the flops of one clock gate at a time, so that a link crosses from one
# gate's subtree to another's only once per gate. Inside a gate, flops are taken in
# horizontal bands a few rows tall, west to east in one band and east to west in the next,
# from south to north, so that each link is a short wire. The gates follow each other in
# the same band order of their flops' centres. The chains of one clock then take equal
# runs of that order.
set band_height [expr {round($scan_band_height * $dbu)}]
proc snake_key {x y band_height} {
  set band [expr {$y / $band_height}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

proc snake_order {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list {*}[snake_key $x $y $band_height] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc gate_order {flops band_height} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_gate $inst] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set centre_x [expr {round($sum_x / $count)}]
    set centre_y [expr {round($sum_y / $count)}]
    lappend keyed [list {*}[snake_key $centre_x $centre_y $band_height] $gate]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[snake_order [dict get $groups [lindex $item 2]] $band_height]
  }
  puts "SCAN [dict size $groups] clock gate groups (the free tree counted as one)"
  return $order
}

proc nearest {flops port} {
  set box [$port getBBox]
  set best 0
  set best_distance inf
  set index 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set chains_by_clock [dict create]
foreach {chain clock} $scan_chains {
  dict lappend chains_by_clock $clock $chain
}

# STITCH
# The first flop's SI takes the chain's scan input; each next SI takes the QN of the flop
# before it; the chain's scan output buffer, tied low in the netlist, takes the QN of the
# last. ASAP7's scan flops have only QN, so every link inverts the shifted data.
set scan_low [$block findNet scan_in_low]
$scan_low setDoNotTouch 0
foreach {chain clock} $scan_chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }
}
dict for {clock chains} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flop on $clock for chains $chains"
  }
  set order [gate_order [dict get $flops_by_clock $clock] $band_height]
  set count [llength $chains]
  set total [llength $order]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $order $first $last]

    # The port paths have a quarter of the period and the links between flops all of it,
    # so the flops nearest the two ports begin and end the chain.
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set head [nearest $members $in_port]
    set head_flop [lindex $members $head]
    set members [lreplace $members $head $head]
    set tail [nearest $members $out_port]
    set tail_flop [lindex $members $tail]
    set members [concat [list $head_flop] [lreplace $members $tail $tail] [list $tail_flop]]

    # Scan input
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $in_net
    }
    set previous_net $in_net
    set length 0.0
    set previous_place [list [[$in_port getBBox] xMin] [[$in_port getBBox] yMin]]
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_link_[$inst getId]"]
        [$inst findITerm QN] connect $previous_net
      }
      set place [$inst getLocation]
      set length [expr {$length + (abs([lindex $place 0] - [lindex $previous_place 0]) +
                                   abs([lindex $place 1] - [lindex $previous_place 1])) / double($dbu)}]
      set previous_place $place
    }

    # Scan output
    set out_net [$out_port getNet]
    set out_driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_driver [$iterm getInst]
      }
    }
    if {$out_driver eq "" || ![string match BUF* [[$out_driver getMaster] getName]]} {
      error "scan_out\[$chain\] is not driven by the netlist's output buffer"
    }
    set out_input [$out_driver findITerm A]
    set tie_net [$out_input getNet]
    $out_input disconnect
    $out_input connect $previous_net
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
        break
      }
    }
    puts [format "SCAN chain %d on %s: %d flops, %s to %s, %.0f um of links" $chain $clock \
      [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName] $length]
  }
}

# TIE NET
# Every SI now belongs to a chain, so the tie cell of the scan stage goes.
if {[llength [$scan_low getITerms]] != 1} {
  error "[expr {[llength [$scan_low getITerms]] - 1}] scan inputs are still tied low"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $scan_low

# SCAN PORT BUFFERS
# Each scan input gets a buffer at its pin, as every switching port has one.
foreach {chain clock} $scan_chains {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports "scan_in\[$chain\]"]] \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain
}

# LEGAL PLACES
# The scan paths and scan_en are repaired for slew and load like any net, and the new
# buffers are legalized.
set_flow_wires
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

# SCAN ENABLE TREE
set scan_enable [$block findNet scan_en]
puts "SCAN scan_en drives [llength [$scan_enable getITerms]] pins at its port"

write_db $results/stitch.odb
write_def $results/stitch.def
