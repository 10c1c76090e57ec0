set level $::env(LEVEL)
set def_file $::env(DEF)
set platform $::env(PLATFORM_DIR)
source flow/$level/settings.tcl

# TARGETS
# From the statement of work, Requirements: 56% utilization in the partitions (held within
# one point, 55 to 57%), banks about 2:1, tracker and top near square, channels between partitions
# at most 12 um, partitions routed to M6 and the top to M7. Port edges follow the interface
# specification.
set utilization_range {0.55 0.57}
set aspect_range [dict create rtb_bank {1.7 2.3} rtb_tracker {0.8 1.25} calne_rtb {0.8 1.25}]
set top_layer [dict create rtb_bank 6 rtb_tracker 6 calne_rtb 7]
set channel_max 12.0

# A pin edge of a macro needs room in front of it for the registers and hold buffers of its
# pins, so it must face at least this much free core.
set pin_edge_room 10.0

# Port edges: glob patterns and their edge.
set edges [dict create \
  rtb_bank {* east} \
  rtb_tracker {ack_* east rx_clk east rx_rst_n east} \
  calne_rtb {in_* north tx_clk north tx_rst_n north scan_en north scan_mode north scan_in* north
             out_* south evt_* south scan_out* south ack_* east rx_clk east rx_rst_n east}]

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram $sram_masters {
  read_lef $platform/lef/$ram.lef
}
foreach partition $partitions {
  read_lef $::env(BUILD)/$partition/views/$partition.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# A bad input for the check's own test changes the database here, in a scope of its own.
proc apply_fault {file} {
  source $file
}
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "FLOORPLAN $level: bad input $::env(FAULT)"
  apply_fault $::env(FAULT)
}

set misses 0

proc judge {name value text ok} {
  upvar misses misses
  if {$ok} {
    puts [format "FLOORPLAN %-30s %-36s ok" $name $value]
  } else {
    puts [format "FLOORPLAN %-30s %-36s MISS (%s)" $name $value $text]
    incr misses
  }
}

proc um {value} {
  upvar dbu dbu
  return [expr {$value / $dbu}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 0
  }
  return $number
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# INSTANCES
set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
  }
}
set unplaced [llength [lmap inst $cells {if {[$inst isPlaced]} continue; set inst}]]
judge "placed cells" "[llength $cells], $unplaced unplaced" "every cell placed" [expr {$unplaced == 0}]

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
# The core is the die less the floorplan's core margin (settings): the DEF holds no core
# outline, and the bounding box of the rows is smaller where the floorplan leaves a channel
# without rows at the core's edge.
set margin [expr {round($core_margin * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
lassign [dict get $aspect_range $level] low high
judge "aspect height/width" [format "%.2f (%.2f x %.2f um)" $aspect $die_width $die_height] \
  "$low to $high" [expr {$aspect >= $low && $aspect <= $high}]

set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
set value [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $utilization}] $cell_area $free_area]
if {$level in {rtb_bank rtb_tracker}} {
  lassign $utilization_range low high
  judge "utilization" $value [format "%.0f to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]] \
    [expr {$utilization >= $low && $utilization <= $high}]
} else {
  # The statement sets the 56% for the partitions; the top's spine is reported only.
  judge "utilization (reported)" $value "" 1
}
puts [format "FLOORPLAN %-28s %.1f%% of the free core" "taps in the cell area" [expr {100 * $tap_area / $free_area}]]

# MACROS
# Each macro is placed and fixed inside the core, overlaps no other, and its pin edge (the
# side that holds most of its signal pins) faces free core.
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set outside [expr {max(0, [$core xMin] - [$box xMin], [$box xMax] - [$core xMax],
                          [$core yMin] - [$box yMin], [$box yMax] - [$core yMax])}]
  set overlaps [llength [lmap other $macros {
    if {$other eq $inst || ![overlap $box [$other getBBox]]} continue
    set other}]]
  set value "[$inst getOrient] $status"
  if {$outside > 0} {
    append value [format ", %.3f um out of the core" [um $outside]]
  }
  if {$overlaps > 0} {
    append value ", overlaps $overlaps"
  }
  judge "macro $name" $value "fixed, inside the core, no overlap" \
    [expr {$status in {FIRM LOCKED COVER} && $outside == 0 && $overlaps == 0}]

  set counts [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [dict create \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr counts $nearest
  }
  set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

  # Room in front of the pin edge, to the core edge or the nearest macro across the edge.
  switch $side {
    west {set room [expr {[$box xMin] - [$core xMin]}]}
    east {set room [expr {[$core xMax] - [$box xMax]}]}
    south {set room [expr {[$box yMin] - [$core yMin]}]}
    north {set room [expr {[$core yMax] - [$box yMax]}]}
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    set y_shared [expr {[$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]}]
    set x_shared [expr {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]}]
    if {$side eq "west" && $y_shared && [$obox xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$obox xMax])}]
    } elseif {$side eq "east" && $y_shared && [$obox xMin] >= [$box xMax]} {
      set room [expr {min($room, [$obox xMin] - [$box xMax])}]
    } elseif {$side eq "south" && $x_shared && [$obox yMax] <= [$box yMin]} {
      set room [expr {min($room, [$box yMin] - [$obox yMax])}]
    } elseif {$side eq "north" && $x_shared && [$obox yMin] >= [$box yMax]} {
      set room [expr {min($room, [$obox yMin] - [$box yMax])}]
    }
  }
  judge "pin edge $name" [format "%s, %.2f um free" $side [um $room]] \
    "at least $pin_edge_room um of core in front" [expr {[um $room] >= $pin_edge_room}]
}

# KEEP-OUTS
# No cell within the macro halo of the flow's settings, none under a hard placement
# blockage, and the ECO whitespace of the bank is still free.
lassign $macro_halo halo_x halo_y
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
set in_halo 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x_dbu}]
  set x1 [expr {[$box xMax] + $halo_x_dbu}]
  set y0 [expr {[$box yMin] - $halo_y_dbu}]
  set y1 [expr {[$box yMax] + $halo_y_dbu}]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMax] <= $x0 || [$cbox xMin] >= $x1 || [$cbox yMax] <= $y0 || [$cbox yMin] >= $y1} {
      continue
    }
    # Taps and end caps are set by the same halo when the rows are cut.
    if {[[$cell getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr in_halo
    if {$in_halo <= 5} {
      puts "  in the halo of [$inst getName]: [$cell getName]"
    }
  }
}
judge "cells in macro halos" "$in_halo (halo $halo_x x $halo_y um)" "none" [expr {$in_halo == 0}]

set blocked 0
set blockage_count 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  incr blockage_count
  set area [$blockage getBBox]
  foreach cell $cells {
    if {[overlap $area [$cell getBBox]]} {
      incr blocked
      if {$blocked <= 5} {
        puts "  under a placement blockage: [$cell getName]"
      }
    }
  }
}
judge "cells under blockages" "$blocked in $blockage_count blockages" "none" [expr {$blocked == 0}]

if {[info exists eco_area]} {
  set regions [$block getRegions]
  if {[llength $regions] == 0} {
    judge "ECO whitespace" "no region" "a fenced region with $eco_area um2 free" 0
  }
  foreach region $regions {
    set region_area 0.0
    foreach box [$region getBoundaries] {
      set region_area [expr {$region_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
    set used 0.0
    foreach inst [$region getRegionInsts] {
      set master [$inst getMaster]
      set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set free [expr {$region_area - $used}]
    judge "ECO whitespace [$region getName]" [format "%.0f um2 free of %.0f" $free $region_area] \
      "at least $eco_area um2" [expr {$free >= $eco_area}]
  }
}

# CHANNELS BETWEEN PARTITIONS
# Each partition's nearest neighbour across each edge; the top's spine lies beyond the
# tracker and is not a channel.
if {[llength $partitions] > 0} {
  set widest 0.0
  set seen {}
  foreach inst $macros {
    set box [$inst getBBox]
    foreach side {east north} {
      set nearest ""
      set gap 1e12
      foreach other $macros {
        if {$other eq $inst} {
          continue
        }
        set obox [$other getBBox]
        if {$side eq "east" && [$obox xMin] >= [$box xMax] && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
          set distance [expr {[$obox xMin] - [$box xMax]}]
        } elseif {$side eq "north" && [$obox yMin] >= [$box yMax] && [$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]} {
          set distance [expr {[$obox yMin] - [$box yMax]}]
        } else {
          continue
        }
        if {$distance < $gap} {
          set gap $distance
          set nearest $other
        }
      }
      if {$nearest eq ""} {
        continue
      }
      judge "channel [$inst getName]-[$nearest getName]" [format "%.3f um" [um $gap]] "at most $channel_max um" \
        [expr {[um $gap] <= $channel_max + 1e-6}]
    }
  }
}

# PORT EDGES
set port_edges [dict get $edges $level]
set wrong 0
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $port_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    continue
  }
  incr counted
  set box [$bterm getBBox]
  set edge [expr {[$box xMax] >= [$die xMax] ? "east" : [$box xMin] <= [$die xMin] ? "west" :
                  [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $edge ne $wanted} {
    incr wrong
    if {$wrong <= 5} {
      puts "  port $name on the $edge edge, $wanted wanted"
    }
  }
}
judge "port edges" "$wrong of $counted off their edge" "every port on its edge" [expr {$wrong == 0 && $counted > 0}]

# LAYERS
# The flow's settings and everything in the database stay at or below the level's top layer.
# A partition may leave its top layer to the level above it.
set limit [dict get $top_layer $level]
set routing_top [layer_number [lindex [split $routing_layers -] end]]
judge "routing layers (settings)" $routing_layers "at most M$limit" [expr {$routing_top <= $limit && $routing_top > 0}]
judge "power grid top (settings)" $grid_top_layer "at most M$limit" [expr {[layer_number $grid_top_layer] <= $limit}]

set highest 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [layer_number [[$box getTechLayer] getName]])}]
    }
  }
}
judge "port layers" "up to M$highest" "at most M$limit" [expr {$highest <= $limit}]

set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        set layer [[$wire getBlockVia] getTopLayer]
      }
      if {$layer ne "NULL"} {
        set highest [expr {max($highest, [layer_number [$layer getName]])}]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        set highest [expr {max($highest, [layer_number [$layer getName]])}]
      }
    }
  }
}
judge "wire layers" "up to M$highest" "at most M$limit" [expr {$highest <= $limit}]

# SCAN
# Every flop is a scan flop, except the synchronizer stages that the flow's settings keep
# out of the chains and the reset synchronizers, whose flops have no scan twin in the kit.
# A net's driving pin, looked up once a net: the tie net before stitching has thousands of loads.
proc net_driver {net} {
  global drivers
  set key [$net getId]
  if {![info exists drivers($key)]} {
    set drivers($key) ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set drivers($key) $candidate
        break
      }
    }
  }
  return $drivers($key)
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "[$net getName] (no driver)"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return "[$inst getName] ($master)"
    }
  }
  return "too deep"
}

set scan_flops {}
set plain {}
set kept 0
foreach cell $cells {
  set master [$cell getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [string match ICG* $master_name]} {
    continue
  }
  if {[string match SDF* $master_name]} {
    lappend scan_flops $cell
    continue
  }
  set keep [expr {[string match DFFASRHQN* $master_name]}]
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern [$cell getName]]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept
  } else {
    lappend plain "[$cell getName] ($master_name)"
  }
}
foreach line [lrange $plain 0 4] {
  puts "  not a scan flop: $line"
}
judge "scan flops" "[llength $scan_flops] scan, $kept kept out, [llength $plain] other" \
  "every other flop a scan flop" [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}]

# CHAINS
# Before stitching every scan input hangs on a tie cell; once stitched, each link from one
# flop to the next must stay on one clock.
set links 0
set mixed 0
set heads 0
set tied 0
set roots [dict create]
foreach flop $scan_flops {
  set si [$flop findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL"} {
    incr tied
    continue
  }
  set source ""
  for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set source port
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set source none
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      set source tie
    } elseif {[string match SDF* $master_name] || [[$inst getMaster] isSequential]} {
      set source $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set source none
    }
  }
  if {$source in {tie none ""}} {
    incr tied
  } elseif {$source eq "port"} {
    incr heads
  } else {
    incr links
    set own [clock_root [$flop findITerm CLK]]
    set previous [clock_root [$source findITerm CLK]]
    dict incr roots $own
    if {$own ne $previous} {
      incr mixed
      if {$mixed <= 5} {
        puts "  chain link [$source getName] ($previous) to [$flop getName] ($own)"
      }
    }
  }
}
if {$links == 0 && $heads == 0} {
  puts [format "FLOORPLAN %-28s %-34s not checked" "scan chains" "not stitched ($tied inputs tied)"]
} else {
  judge "scan chains" "$heads chains, $links links, $mixed across clocks, $tied unlinked" \
    "no link across clocks, every flop linked" [expr {$mixed == 0 && $tied == 0}]
}

# RESULT
if {$misses == 0} {
  puts "FLOORPLAN PASS $level"
  exit 0
}
puts "FLOORPLAN FAIL $level: $misses misses"
exit 1
