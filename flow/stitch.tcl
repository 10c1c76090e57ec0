source flow/setup.tcl
read_db $results/place.odb
set_repair_tradeoff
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

proc nearest {flops x y} {
  set best 0
  set best_distance inf
  set index 0
  foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# The port paths have a quarter of the period and the links between flops all of it, so the
# flops nearest the chain's two ends begin and end it.
proc head_and_tail {members in_x in_y out_x out_y} {
  set head [nearest $members $in_x $in_y]
  set head_flop [lindex $members $head]
  set members [lreplace $members $head $head]
  set tail [nearest $members $out_x $out_y]
  set tail_flop [lindex $members $tail]
  return [concat [list $head_flop] [lreplace $members $tail $tail] [list $tail_flop]]
}

# The first flop's SI takes the net that enters the run, each next SI the QN of the flop
# before it. Returns the last QN net and the links' length from the run's entry in um.
proc stitch_run {block members in_net start_place dbu} {
  set previous_net $in_net
  set length 0.0
  set previous_place $start_place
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
  return [list $previous_net $length]
}

set chains_by_clock [dict create]
foreach {chain clock} $scan_chains {
  dict lappend chains_by_clock $clock $chain
}

# CHAINS THROUGH PARTITIONS
# A chain in scan_feed_chains (chain, clock port, flops) runs through a partition, whose own
# chain ends at the level's scan output. Its scan input reaches the partition's scan input
# pin through buffers only; a run of this level's flops is put on that path, so that the
# pin takes the run's last flop and the net that reached the pin feeds the run's first.
proc partition_scan_pin {port partitions} {
  set net [$port getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      error "[$port getName] ends on an unconnected buffer output before any partition pin"
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1} {
      error "[$port getName] reaches [llength $loads] pins on net [$net getName], not one partition pin"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {$master in $partitions} {
      return $load
    }
    if {![string match BUF* $master]} {
      error "[$port getName] meets [$inst getName] ($master) before any partition pin"
    }
    set net [[$inst findITerm Y] getNet]
  }
  error "[$port getName] passes 32 buffers without reaching a partition pin"
}

# The clock of the partition's chain is the one that its scan input pin is checked against,
# so that no run of one clock enters a chain of another (the tracker's rx_clk chain).
proc pin_clock {pin} {
  set name [string map {[ \\[ ] \\]} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  set paths [find_timing_paths -to [get_pins $name] -path_delay max]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] endpoint_clock] eq ""} {
    error "partition pin $name has no timing check against a clock"
  }
  return [get_name [get_property [lindex $paths 0] endpoint_clock]]
}

# Every flop of the clock goes to the partition whose scan pins lie nearest while it has
# room, nearest pairs first, so that each partition's share lies around its pins and ends
# next to them; the level's own chains take the flops left over. Where a partition spans the
# level between two halves (band_partition in the settings), a partition north or south of
# it takes flops of its own half only, so that no run crosses the band.
set band_low ""
set band_high ""
if {[info exists band_partition] && [info exists scan_feed_chains]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $band_partition} {
      set band_low [[$inst getBBox] yMin]
      set band_high [[$inst getBBox] yMax]
    }
  }
  if {$band_low eq ""} {
    error "no instance of the band partition $band_partition"
  }
}
proc band_side {y low high} {
  if {$low eq "" || ($y >= $low && $y <= $high)} {
    return any
  }
  return [expr {$y > $high ? "north" : "south"}]
}

set feeds_by_clock [dict create]
if {[info exists scan_feed_chains]} {
  foreach {chain clock count} $scan_feed_chains {
    if {![string is integer -strict $count] || $count < 1} {
      error "chain $chain takes $count flops, not a positive number"
    }
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL"} {
      error "chain $chain has no scan_in port"
    }
    if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
      error "chain $chain has no scan_out port"
    }
    if {[dict exists $scan_chains $chain]} {
      error "chain $chain is in both scan_chains and scan_feed_chains"
    }
    set pin [partition_scan_pin $in_port $partitions]
    if {[pin_clock $pin] ne $clock} {
      error "chain $chain enters [[$pin getInst] getName] on [pin_clock $pin], not on $clock"
    }
    set in_net [$pin getNet]
    set in_driver ""
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set in_driver $iterm
      }
    }
    if {$in_driver eq ""} {
      error "net [$in_net getName] into [[$pin getInst] getName]/[[$pin getMTerm] getName] has no driver"
    }
    dict lappend feeds_by_clock $clock [dict create chain $chain count $count pin $pin in_net $in_net \
      in_place [[$in_driver getInst] getLocation] partition [[$pin getInst] getName]]
  }
}

set shares [dict create]
dict for {clock feeds} $feeds_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flop on $clock for the chains through partitions"
  }
  set groups [dict create]
  foreach feed $feeds {
    set partition [dict get $feed partition]
    set box [[dict get $feed pin] getBBox]
    dict lappend groups $partition [list [$box xMin] [$box yMin] [dict get $feed count]]
  }
  set room [dict create]
  set share [dict create]
  set targets {}
  dict for {partition pins} $groups {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach item $pins {
      lassign $item x y flops
      incr sum_x $x
      incr sum_y $y
      incr count $flops
    }
    set target_y [expr {$sum_y / [llength $pins]}]
    lappend targets [list $partition [expr {$sum_x / [llength $pins]}] $target_y \
      [band_side $target_y $band_low $band_high]]
    dict set room $partition $count
    dict set share $partition {}
  }
  set pairs {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    set side [band_side $y $band_low $band_high]
    foreach target $targets {
      lassign $target partition target_x target_y target_side
      if {$target_side ne "any" && $target_side ne $side} {
        continue
      }
      lappend pairs [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $partition $inst]
    }
  }
  set taken [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance partition inst
    if {[dict exists $taken $inst] || [dict get $room $partition] == 0} {
      continue
    }
    dict set taken $inst $partition
    dict incr room $partition -1
    dict lappend share $partition $inst
  }
  dict for {partition left} $room {
    if {$left > 0} {
      error "$clock has $left flops too few for the chains through $partition"
    }
  }
  dict set shares $clock $share
  dict set flops_by_clock $clock [lmap inst [dict get $flops_by_clock $clock] {
    if {[dict exists $taken $inst]} continue
    set inst
  }]
}

# STITCH
# ASAP7's scan flops have only QN, so every link inverts the shifted data.
set scan_low [$block findNet scan_in_low]
$scan_low setDoNotTouch 0

# Each partition's share is ordered by clock gate and place, and its chains take runs of
# that order in the order of the settings. The run ends at the partition's scan input pin,
# which leaves the net of the buffers before it.
dict for {clock feeds} $feeds_by_clock {
  set next [dict create]
  dict for {partition members} [dict get $shares $clock] {
    puts "SCAN $partition takes [llength $members] flops on $clock ahead of its chains"
    dict set next $partition [gate_order $members $band_height]
  }
  foreach feed $feeds {
    set chain [dict get $feed chain]
    set count [dict get $feed count]
    set pin [dict get $feed pin]
    set in_place [dict get $feed in_place]
    set partition [dict get $feed partition]
    set order [dict get $next $partition]
    set members [lrange $order 0 [expr {$count - 1}]]
    dict set next $partition [lrange $order $count end]
    set pin_box [$pin getBBox]
    set members [head_and_tail $members {*}$in_place [$pin_box xMin] [$pin_box yMin]]
    lassign [stitch_run $block $members [dict get $feed in_net] $in_place $dbu] last_net length
    $pin disconnect
    $pin connect $last_net
    set last_place [[lindex $members end] getLocation]
    set to_pin [expr {(abs([lindex $last_place 0] - [$pin_box xMin]) +
                       abs([lindex $last_place 1] - [$pin_box yMin])) / double($dbu)}]
    puts [format "SCAN chain %d on %s: %d flops ahead of %s/%s, %s to %s, %.0f um of links, the last %.1f um" \
      $chain $clock [llength $members] $partition [[$pin getMTerm] getName] [[lindex $members 0] getName] \
      [[lindex $members end] getName] [expr {$length + $to_pin}] $to_pin]
  }
}

# The level's own chains: the chain's scan output buffer, tied low in the netlist, takes the
# QN of the last flop.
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
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_box [$in_port getBBox]
    set out_box [$out_port getBBox]
    set members [head_and_tail $members [$in_box xMin] [$in_box yMin] [$out_box xMin] [$out_box yMin]]

    # Scan input
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $in_net
    }
    lassign [stitch_run $block $members $in_net [list [$in_box xMin] [$in_box yMin]] $dbu] previous_net length

    # Scan output
    set out_net [$out_port getNet]
    set out_driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_driver [$iterm getInst]
      }
    }
    if {$out_driver eq "" || ![regexp {^(BUF|HB)} [[$out_driver getMaster] getName]]} {
      error "scan_out\[$chain\] is not driven by the netlist's output buffer"
    }
    set out_input [$out_driver findITerm A]
    set tie_net [$out_input getNet]
    # The output's port buffer, where placement put one, is kept from repairs; it is freed
    # while its input moves to the chain.
    set kept [$out_driver isDoNotTouch]
    $out_driver setDoNotTouch 0
    $out_input disconnect
    $out_input connect $previous_net
    $out_driver setDoNotTouch $kept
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
