# SRAMS
# Lanes follow the instance names; lane 8 holds the check bits.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
set ram_master [$db findMaster fakeram_256x64]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
puts "MACROS [llength $rams] x fakeram_256x64: $rams"

# OUTLINE
# Width: west column, channel, middle and east columns back to back, logic strip
# (3 x 16.72 + 12 + 15 = 77.16 um). Height: the SRAMs and the placed cell area at the
# target utilization over that width, in whole row pairs (6,320 + 2,700 / 0.56 um2 over
# 77.2 um gave 144.7 um with the netlist of the first placement record).
set core_width [expr {ceil((3 * $ram_width + $channel_width + $strip_width) / $site_width) * $site_width}]
set needed_height [expr {($macro_area + $placed_area / $utilization) / $core_width}]
set core_height [expr {ceil($needed_height / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]"
source $platform/openRoad/make_tracks.tcl
set_m6_tracks

# SRAM PLACES
# Pin edges face the channel (west and middle columns) and the strip (east column).
# The three rows stand flush with the top and bottom edges, with two equal corridors
# between them that join the channel to the strip below M5.
set corridor [expr {floor(($core_height - 3 * $ram_height) / 2 / $row_height) * $row_height}]
set column_x [dict create \
  west $core_margin \
  middle [expr {$core_margin + $ram_width + $channel_width}] \
  east [expr {$core_margin + 2 * $ram_width + $channel_width}]]
set column_orient [dict create west MY middle R0 east MY]
# place_macro moves an SRAM up onto the 0.048 um grid of its M4 pins, so the top row is
# set on that grid below the core's top edge.
set pin_grid 0.048
set row_y [list $core_margin [expr {$core_margin + $ram_height + $corridor}] \
  [expr {floor(($core_margin + $core_height - $ram_height) / $pin_grid) * $pin_grid}]]
set ram_places {
  0 west 2    3 middle 2    6 east 2
  1 west 1    4 middle 1    8 east 1
  2 west 0    5 middle 0    7 east 0
}
foreach {lane column row} $ram_places {
  place_macro -macro_name [lindex $rams $lane] -location "[dict get $column_x $column] [lindex $row_y $row]" \
    -orientation [dict get $column_orient $column]
}

# ECO WHITESPACE
# The arbiter and its read queue are fenced along the pin edge just below the pin zone,
# beside the control pins at its lower end, in a region that keeps eco_area um2 free for the
# revised arbitration rule. The fence takes the outer half of the strip, so the check-bit
# SRAM's registers keep the inner half in front of its pins.
set arb_insts {}
set arb_area 0.0
foreach inst [$block getInsts] {
  foreach pattern $arb_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend arb_insts $inst
      set master [$inst getMaster]
      set twin [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
      if {$twin eq "NULL"} {
        set twin $master
      }
      set arb_area [expr {$arb_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
      break
    }
  }
}
set fence_x1 [expr {$core_margin + $core_width}]
set fence_x0 [expr {$fence_x1 - floor($strip_width / 2 / $site_width) * $site_width}]
set fence_width [expr {$fence_x1 - $fence_x0}]
set fence_height [expr {ceil(($arb_area / $utilization + $eco_area) / $fence_width / $row_height) * $row_height}]
set fence_y1 [expr {$core_margin + floor(($core_height - $pin_zone_height) / $row_height) * $row_height}]
set fence_y0 [expr {$fence_y1 - $fence_height}]
set fence_box [list $fence_x0 $fence_y0 $fence_x1 [expr {$fence_y0 + $fence_height}]]
if {[llength $arb_insts] > 0} {
  set region [odb::dbRegion_create $block arb_eco]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap v $fence_box {expr {round($v * $dbu)}}]
  foreach inst $arb_insts {
    $region addInst $inst
  }
} else {
  puts "WARNING no cell matches $arb_patterns; the ECO whitespace is a soft blockage"
  create_blockage -region $fence_box -soft
}
puts [format "ECO fence %d cells, %.1f um2 of cells, box {%s}, %.1f um2" [llength $arb_insts] $arb_area \
  [join [lmap v $fence_box {format %.2f $v}]] [expr {$fence_width * $fence_height}]]

# MEASURED PLACES
foreach name $rams {
  set box [[$block findInst $name] getBBox]
  puts [format "MACRO %s at %.3f %.3f %.3f %.3f %s" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    [[$block findInst $name] getOrient]]
}
set west_edge [expr {[[[$block findInst [lindex $rams 0]] getBBox] xMax] / double($dbu)}]
set middle_edge [expr {[[[$block findInst [lindex $rams 3]] getBBox] xMin] / double($dbu)}]
set east_edge [expr {[[[$block findInst [lindex $rams 6]] getBBox] xMax] / double($dbu)}]
puts [format "CHANNELS macro channel %.3f um, logic strip %.3f um, corridors %.3f um" \
  [expr {$middle_edge - $west_edge}] [expr {$core_margin + $core_width - $east_edge}] $corridor]
