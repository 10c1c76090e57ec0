source flow/setup.tcl
read_db $results/scan.odb
set_repair_tradeoff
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
# Every switching port meets a buffer or an inverter rather than logic: an input only
# buffers or inverters (the top's out_ready met a buffer and a gate, and sign-off failed it
# for the gate), an output a buffer or an inverter as its driver. A port that does not gets
# a buffer, which is kept from later repairs. Clock ports get the root of their tree, and
# the scan inputs of the level's own chains their buffers when the chains are stitched; the
# scan ports of the partitions' chains get theirs here.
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
# The level's settings may name the port buffer's cell (port_buffer_cell), and another for the
# outputs (port_output_buffer_cell); BUFx2 otherwise.
set port_cell [expr {[info exists port_buffer_cell] ? $port_buffer_cell : "BUFx2_ASAP7_75t_R"}]
set port_output_cell [expr {[info exists port_output_buffer_cell] ? $port_output_buffer_cell : $port_cell}]
set port_buffers 0
set port_buffer_insts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports ||
      $name in $stitched_ports || [llength [$net getITerms]] == 0} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set buffered $input
  foreach iterm [$net getITerms] {
    set gate [expr {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]}]
    if {$input && $gate} {
      set buffered 0
    } elseif {!$input && [$iterm isOutputSignal]} {
      set buffered [expr {!$gate}]
    }
  }
  if {$buffered} {
    continue
  }
  set port [get_ports [string map {\[ \\[ \] \\]} $name]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_cell -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $port_output_cell -load_pins $port \
      -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  incr port_buffers
  dict set port_buffer_insts $name [$block findInst [get_full_name $buffer]]
}
puts "PORT BUFFERS $port_buffers added"

# BAND
# A partition that spans the level between two others (band_partition in the settings): its
# outline, and the lanes beside it up to the nearest block on each side within its height.
if {[info exists band_partition]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set band_inst [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $band_partition} continue
    set inst
  }] 0]
  set band_box [$band_inst getBBox]
  set lane_x0 [$core xMin]
  set lane_x1 [$core xMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || $inst eq $band_inst ||
        [$box yMax] <= [$band_box yMin] || [$box yMin] >= [$band_box yMax]} {
      continue
    }
    if {[$box xMax] <= [$band_box xMin]} {
      set lane_x0 [expr {max($lane_x0, [$box xMax])}]
    } elseif {[$box xMin] >= [$band_box xMax]} {
      set lane_x1 [expr {min($lane_x1, [$box xMin])}]
    }
  }
}

# PLACEMENT REGIONS
# Where the settings name the units that belong on each side of the band (place_regions),
# global placement keeps each cell on its side, between the lanes. Cells whose names fit a
# side's patterns are placed there; the others follow the data flow: a cell goes to the side
# where most of the loads that it drives are (cells already given a side, output ports, and
# blocks' input pins, which count on their own side of the band), pass after pass until no
# cell changes, so that logic stands beside the register, port or block pin that it feeds and
# a net crosses the band at a register's output or an input. The regions guide global
# placement alone and are taken away after it, so that the tree and the repairs place their
# cells freely.
set place_region_list {}
if {[info exists place_regions]} {
  set band_middle [expr {([$band_box yMin] + [$band_box yMax]) / 2}]
  set core [$block getCoreArea]
  # Eight rows at the core's north and south edges stay outside the regions: the placer
  # refuses regions that leave the rest of the level no free row.
  set edge_rows [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set region_boxes [dict create \
    north [list $lane_x0 [$band_box yMax] $lane_x1 [expr {[$core yMax] - $edge_rows}]] \
    south [list $lane_x0 [expr {[$core yMin] + $edge_rows}] $lane_x1 [$band_box yMin]]]

  # Sides by name
  set side [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP" || [$inst isFixed]} {
      continue
    }
    set name [$inst getName]
    dict set side $name ""
    foreach {region patterns} $place_regions {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          dict set side $name $region
          break
        }
      }
    }
  }
  set named [llength [lmap {name region} $side {if {$region eq ""} continue; set name}]]

  # Each net's driving cell and its loads: the cells of the level, and the ports and blocks'
  # pins, which count on their own side of the band. Nets with more than 32 pins (clock,
  # reset, scan enable) do not count.
  set net_driver [dict create]
  set net_loads [dict create]
  set net_fixed [dict create]
  set cell_outputs [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] > 32} {
      continue
    }
    set name [$net getName]
    set loads {}
    set fixed {}
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$inst eq $band_inst && $y > [$band_box yMin] + $dbu && $y < [$band_box yMax] - $dbu} {
          continue
        }
        if {[$iterm isInputSignal]} {
          lappend fixed [expr {$y > $band_middle ? "north" : "south"}]
        }
      } elseif {[dict exists $side [$inst getName]]} {
        if {[$iterm isOutputSignal]} {
          set driver [$inst getName]
        } else {
          lappend loads [$inst getName]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$bterm getIoType] ne "INPUT" && $y > [$band_box yMax]} {
        lappend fixed north
      } elseif {[$bterm getIoType] ne "INPUT" && $y < [$band_box yMin]} {
        lappend fixed south
      }
    }
    dict set net_loads $name $loads
    dict set net_fixed $name $fixed
    if {$driver ne ""} {
      dict lappend cell_outputs $driver $name
    }
  }

  # Sides by the data flow: a cell goes where the loads that it drives are, so that logic
  # stands beside the register, port or block pin that it feeds, and a net crosses the band
  # only at a register's output or an input.
  for {set pass 1} {$pass <= 200} {incr pass} {
    set changed 0
    dict for {name region} $side {
      if {$region ne "" || ![dict exists $cell_outputs $name]} {
        continue
      }
      set north 0
      set south 0
      foreach net [dict get $cell_outputs $name] {
        foreach vote [dict get $net_fixed $net] {
          incr $vote
        }
        foreach cell [dict get $net_loads $net] {
          set vote [dict get $side $cell]
          if {$vote ne ""} {
            incr $vote
          }
        }
      }
      if {$north != $south} {
        dict set side $name [expr {$north > $south ? "north" : "south"}]
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  set unplaced 0
  dict for {name region} $side {
    if {$region eq ""} {
      dict set side $name north
      incr unplaced
    }
  }

  foreach region_name {north south} {
    set region [odb::dbRegion_create $block ${region_name}_region]
    odb::dbBox_create $region {*}[dict get $region_boxes $region_name]
    $region setRegionType INCLUSIVE
    lappend place_region_list $region
    set members 0
    dict for {name region_of} $side {
      if {$region_of eq $region_name} {
        $region addInst [$block findInst $name]
        incr members
      }
    }
    puts [format "REGION %s of %s: %d cells in %.1f %.1f %.1f %.1f um" $region_name [$band_inst getName] $members \
      {*}[lmap value [dict get $region_boxes $region_name] {expr {$value / double($dbu)}}]]
  }
  # Every movable cell is in a region, since the placer closes regions to all other cells.
  set outside {}
  foreach inst [$block getInsts] {
    if {[$inst getRegion] eq "NULL" && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
      lappend outside [$inst getName]
    }
  }
  if {[llength $outside] > 0} {
    error "REGION [llength $outside] movable cells in no region, such as [lrange $outside 0 4]"
  }
  puts "REGION $named cells by name, [expr {[dict size $side] - $named - $unplaced}] by the data flow\
 in $pass passes, $unplaced with no load on either side put north"
}

# SCAN ENABLE TREE
# scan_en reaches the SE pin of every scan flop and clock gate, and at the top each
# partition's scan_en pin. Sign-off times it in shift mode alone, at 200 MHz, where a tree
# that keeps the slew limits meets it by far, and holds it at 0 in functional mode; the
# flow leaves it untimed. The placer's and the repairs' buffering built such a net from
# small buffers for slew: 289 cells in the bank of release 1.2, 368 in the tracker and 1,300
# at the top. The tree is built here by place instead: the loads are cut across the longer
# side of their bounding box, again and again, into parts of at most scan_tree_leaf_loads,
# each part gets a buffer at its centre, and those buffers are cut the same way into parts
# of at most scan_tree_fanout until the port buffer drives no more than that. The net is
# kept from the placer's buffering until then, and the buffers keep their cells: a BUFx4
# driving 48 scan enables (about 50 fF with the wire) stays far inside its 184 fF and
# 320 ps limits.
set scan_tree_leaf_loads [expr {[info exists scan_tree_leaf_loads] ? $scan_tree_leaf_loads : 48}]
set scan_tree_fanout [expr {[info exists scan_tree_fanout] ? $scan_tree_fanout : 12}]
set scan_tree_leaf_cell [expr {[info exists scan_tree_leaf_cell] ? $scan_tree_leaf_cell : "BUFx4_ASAP7_75t_R"}]
set scan_tree_cell [expr {[info exists scan_tree_cell] ? $scan_tree_cell : "BUFx8_ASAP7_75t_R"}]

proc scan_tree_parts {loads limit} {
  set count [llength $loads]
  set parts_needed [expr {($count + $limit - 1) / $limit}]
  if {$parts_needed <= 1} {
    return [list $loads]
  }
  # The loads are cut across the longer side of their bounding box, in proportion to the
  # parts that each side will hold, so that every part comes near the limit.
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set first_parts [expr {$parts_needed / 2}]
  set cut [expr {int(round(double($count) * $first_parts / $parts_needed))}]
  return [concat [scan_tree_parts [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [scan_tree_parts [lrange $sorted $cut end] $limit]]
}

# The loads of a net as {iterm x y}, at their cells' centres.
proc scan_tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $loads
}

proc scan_tree_net {} {
  global block
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^port_buffer[0-9]+$} [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  error "SCAN scan_en has no port buffer"
}

proc build_scan_tree {net} {
  global block scan_tree_leaf_loads scan_tree_fanout scan_tree_leaf_cell scan_tree_cell
  set limit $scan_tree_leaf_loads
  set cell $scan_tree_leaf_cell
  set level 0
  set counts {}
  set buffers {}
  while {[llength [$net getITerms]] - 1 > $scan_tree_fanout} {
    set parts [scan_tree_parts [scan_tree_loads $net] $limit]
    foreach part $parts {
      set x 0.0
      set y 0.0
      foreach load $part {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $part {sta::db_to_sta_pin [lindex $load 0]}] \
        -buffer_name scan_en_buffer -net_name scan_en_net]
      set inst [$block findInst [get_full_name $buffer]]
      $inst setLocation [expr {int($x / [llength $part])}] [expr {int($y / [llength $part])}]
      $inst setPlacementStatus PLACED
      lappend buffers $buffer
    }
    lappend counts [llength $parts]
    set limit $scan_tree_fanout
    set cell $scan_tree_cell
    incr level
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  puts "SCAN ENABLE TREE [join $counts { + }] buffers in $level levels, [expr {[llength [$net getITerms]] - 1}] at the port buffer"
}

set scan_net [scan_tree_net]
if {$scan_net ne ""} {
  set_dont_touch [get_nets [$scan_net getName]]
}

# GLOBAL PLACEMENT
# The timing-driven placer buffers and sizes while it spreads the cells, and keeps those
# changes unless the level's settings say otherwise (place_keep_resize, the overflow up to
# which they are kept; 0 keeps none, and the repairs after placement buffer what still needs
# it).
set keep_resize [expr {[info exists place_keep_resize] ? [list -keep_resize_below_overflow $place_keep_resize] : {}}]
global_placement -timing_driven {*}$keep_resize -density $place_density
puts "TIME global placement [expr {[clock seconds] - $start}] s"
foreach region $place_region_list {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# The scan enable tree, now that the loads have places.
if {$scan_net ne ""} {
  unset_dont_touch [get_nets [$scan_net getName]]
  build_scan_tree $scan_net
}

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

# REPEATERS AT THE BAND'S EDGES
# Where the settings name a repeater cell for the band (band_repeater_cell), every net with pins on both sides of it gets a repeater
# at each of its two edges. The wire between the two runs straight across the band: over the
# partition on the top layer, or down a channel beside it. The crossings are spread over the
# band's width in the order of the nets' own places, more densely in the channels, which
# have three vertical layers, than over the partition, which leaves only the top one
# (band_pitch_over and band_pitch_channel, um a net). The pair and the net between them are
# kept from the repairs, which otherwise buffer the long net in the band, where no row is,
# and the legalizer then puts the repeaters on alternate sides of it.
if {[info exists band_repeater_cell]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band_gap [expr {round($band_repeater_gap * $dbu)}]
  proc band_slots {from to pitch} {
    set slots {}
    for {set x [expr {$from + $pitch / 2}]} {$x < $to} {set x [expr {$x + $pitch}]} {
      lappend slots [expr {round($x)}]
    }
    return $slots
  }
  set channel_pitch [expr {$band_pitch_channel * $dbu}]
  set over_pitch [expr {$band_pitch_over * $dbu}]
  set slots [concat \
    [band_slots [expr {$lane_x0 + $band_gap}] [expr {[$band_box xMin] - $band_gap}] $channel_pitch] \
    [band_slots [expr {[$band_box xMin] + $band_gap}] [expr {[$band_box xMax] - $band_gap}] $over_pitch] \
    [band_slots [expr {[$band_box xMax] + $band_gap}] [expr {$lane_x1 - $band_gap}] $channel_pitch]]
  set north_y [expr {[$band_box yMax] + $band_gap}]
  set south_y [expr {[$band_box yMin] - $band_gap - $row_height}]
  proc pin_place {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  proc sta_pin {object} {
    if {[string match *dbBTerm* $object]} {
      return [get_ports [string map {\[ \\[ \] \\]} [$object getName]]]
    }
    return [sta::db_to_sta_pin $object]
  }

  # Nets that cross: a driver on one side and loads on the other, none in the band, no clock.
  set crossing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] ||
        [string match scan_* [$net getName]]} {
      continue
    }
    set driver ""
    set north {}
    set south {}
    set skip 0
    foreach object [concat [$net getITerms] [$net getBTerms]] {
      lassign [pin_place $object] x y
      set is_term [string match *dbBTerm* $object]
      if {!$is_term && ([[$object getInst] getName] eq [$band_inst getName] || [$object isClocked] ||
          [[$object getMTerm] getName] eq "GCLK") || $is_term && [$object getName] in $clock_ports} {
        set skip 1
        break
      }
      set side [expr {$y > [$band_box yMax] ? "north" : ($y < [$band_box yMin] ? "south" : "band")}]
      if {$side eq "band"} {
        set skip 1
        break
      }
      if {$is_term ? [$object getIoType] eq "INPUT" : [$object isOutputSignal]} {
        set driver $object
        set driver_side $side
        set driver_x $x
      } else {
        lappend $side [list $object $x]
      }
    }
    if {$skip || $driver eq ""} {
      continue
    }
    set far [expr {$driver_side eq "north" ? $south : $north}]
    if {[llength $far] == 0} {
      continue
    }
    set far_x 0
    foreach load $far {
      set far_x [expr {$far_x + [lindex $load 1]}]
    }
    set far_x [expr {$far_x / [llength $far]}]
    lappend crossing [list [expr {($driver_x + $far_x) / 2}] $driver_side $far]
  }
  set count [llength $crossing]
  if {$count > [llength $slots]} {
    error "BAND $count nets cross [$band_inst getName], more than its [llength $slots] lanes"
  }

  # Repeaters in the nets' order along the band, on evenly chosen lanes, in four staggered rows
  # at each edge.
  set index 0
  foreach item [lsort -real -index 0 $crossing] {
    lassign $item natural_x driver_side far
    set cross_x [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
    set stagger [expr {($index % 4) * 2 * $row_height}]
    set far_y [expr {$driver_side eq "north" ? $south_y - $stagger : $north_y + $stagger}]
    set near_y [expr {$driver_side eq "north" ? $north_y + $stagger : $south_y - $stagger}]
    # A port buffer among the loads is kept from repairs; it is freed while the repeater goes in.
    set kept {}
    foreach load $far {
      set object [lindex $load 0]
      if {[string match *dbITerm* $object] && [[$object getInst] isDoNotTouch]} {
        lappend kept [$object getInst]
        [$object getInst] setDoNotTouch 0
      }
    }
    set far_buffer [insert_buffer -buffer_cell $band_repeater_cell \
      -load_pins [lmap load $far {sta_pin [lindex $load 0]}] -buffer_name band_far -net_name band_far_net]
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    set near_buffer [insert_buffer -buffer_cell $band_repeater_cell \
      -load_pins [get_pins -of_objects $far_buffer -filter "direction == input"] \
      -buffer_name band_near -net_name band_net]
    [$block findInst [get_full_name $far_buffer]] setLocation $cross_x $far_y
    [$block findInst [get_full_name $near_buffer]] setLocation $cross_x $near_y
    set_dont_touch $far_buffer
    set_dont_touch $near_buffer
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $far_buffer -filter "direction == input"]]
    incr index
  }
  puts [format "BAND %d nets across %s get a repeater at each edge, on %d lanes" $count [$band_inst getName] \
    [llength $slots]]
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
