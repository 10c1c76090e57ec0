# REPAIR SETTINGS
# The layout's repairs add no repeaters against switching neighbours: no limit of the sign-off
# asks for them, and at this level they added about 14,000 buffers to nets over and into the
# partitions (51,105 placed cells with them, 36,735 without).
set_signoff_parts -noise_cures 0

# PARTITIONS
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtb_bank"} continue
  $inst getName
}]]
set tracker [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtb_tracker"} continue
  $inst getName
}] 0]
set bank_master [$db findMaster rtb_bank]
set tracker_master [$db findMaster rtb_tracker]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set tracker_width [expr {[$tracker_master getWidth] / double($dbu)}]
set tracker_height [expr {[$tracker_master getHeight] / double($dbu)}]
puts "PARTITIONS banks $banks, tracker $tracker"

# OUTLINE
# Two bank columns with the tracker between them, channels of at most 12 um on both sides of
# the tracker and between the two banks of a column. The banks set the height, the tracker
# the width of the spine between the columns; the spine's logic sits north and south of it.
# With the partitions of the first placement record: 2 x 78.25 + 2 x 11.61 + 108.49 =
# 288.2 um wide and 2 x 145.8 + 11.61 = 303.2 um tall.
set core_width [expr {ceil((2 * $bank_width + 2 * $channel_width + $tracker_width) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $bank_height + $channel_width) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]"
source $platform/openRoad/make_tracks.tcl
set_m6_tracks

# PARTITION PLACES
# The west banks keep the master's orientation and the east banks are mirrored left to
# right, so every bank's pin edge faces the spine. The bank's pins lie in the upper part of
# its edge, so the south banks are also mirrored top to bottom (MX west, R180 east): every
# bank's pins then face the spine away from the tracker's band, whose two channels carry
# only the nets that cross it. With the pins spread over the whole edge, a third of each
# bank's pins faced those channels and the detailed route never converged there (M7 shorts
# and V6 spacing in the channels and along the tracker's north and south edges). The tracker
# sits in the middle band with its acknowledgment pins facing the channel between the two
# east banks.
set west_x $core_margin
set east_x [expr {$core_margin + $core_width - $bank_width}]
set north_y [expr {$core_margin + $core_height - $bank_height}]
set south_y $core_margin
set bank_places [list \
  [lindex $banks 0] $west_x $north_y R0 \
  [lindex $banks 1] $west_x $south_y MX \
  [lindex $banks 2] $east_x $north_y MY \
  [lindex $banks 3] $east_x $south_y R180]
# place_macro moves a bank onto the grid of its pins, which took the south banks 0.048 um below
# the core and the north banks 0.018 um above it; a bank that ends up outside the core is placed
# again inside the core's edge (the south banks then stood 0.144 um inside it, and stand 0.096 um
# inside it mirrored top to bottom).
set pin_grid 0.048
set core_top [expr {$core_margin + $core_height}]
foreach {name x y orient} $bank_places {
  place_macro -macro_name $name -location "$x $y" -orientation $orient
  set inst [$block findInst $name]
  set below [expr {$core_margin - [[$inst getBBox] yMin] / double($dbu)}]
  set above [expr {[[$inst getBBox] yMax] / double($dbu) - $core_top}]
  if {$below > 0} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location "$x [expr {$y + $below + $pin_grid}]" -orientation $orient
  }
  # A bank above the core is moved down one pin grid step at a time, since place_macro takes
  # it back up to the nearest place where all its pins lie on tracks.
  for {set step 1} {$step <= 10 && [[$inst getBBox] yMax] / double($dbu) > $core_top + 1e-6} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location "$x [expr {$y - $above - $step * $pin_grid}]" -orientation $orient
  }
}
set spine_x0 [expr {$core_margin + $bank_width}]
set spine_x1 [expr {$core_margin + $core_width - $bank_width}]
set tracker_x [expr {$spine_x0 + $channel_width}]
set tracker_y [expr {$core_margin + ($core_height - $tracker_height) / 2}]
place_macro -macro_name $tracker -location "$tracker_x $tracker_y" -orientation R0

# CHANNELS
# The channels beside the tracker and between the banks of a column are kept for wires: the
# three buses that cross the tracker's band pass it there and over it on M7, and the
# acknowledgments cross between the east banks. They hold no rows, so that no cell stands in
# the band: a repeater there takes a net that crosses the band off its straight way. With
# soft blockages the repairs put 1,245 repeaters into these channels, and 2,510 nets crossed
# the band where 1,071 had pins on both sides of it; the global route then overflowed there
# and sent nets round by up to 500 um. The rows of the channel between the east banks are
# kept at its east end only, for the acknowledgment ports' buffers.
set tracker_box [[$block findInst $tracker] getBBox]
set band_y0 [expr {[$tracker_box yMin] / double($dbu)}]
set band_y1 [expr {[$tracker_box yMax] / double($dbu)}]
set port_buffer_room 8.0
set channels [list \
  [list $core_margin $band_y0 [expr {[$tracker_box xMin] / double($dbu)}] $band_y1] \
  [list [expr {[$tracker_box xMax] / double($dbu)}] $band_y0 \
    [expr {$core_margin + $core_width - $port_buffer_room}] $band_y1]]
proc cut_rows_in {box} {
  global block dbu
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set cut 0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] < $y0 || [$bounds yMax] > $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$bounds xMin]
    set row_x1 [$bounds xMax]
    set row_y [$bounds yMin]
    odb::dbRow_destroy $row
    incr cut
    set left_sites [expr {($x0 - $row_x0) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_x1 - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }
  return $cut
}
foreach channel $channels {
  puts [format "ROWS %d cut in the channel %s" [cut_rows_in $channel] [lmap value $channel {format %.2f $value}]]
}

# MEASURED PLACES
foreach name [concat $banks $tracker] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "MACRO %s at %.3f %.3f %.3f %.3f %s" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    [$inst getOrient]]
}
set box0 [[$block findInst [lindex $banks 0]] getBBox]
set box1 [[$block findInst [lindex $banks 1]] getBBox]
set box2 [[$block findInst [lindex $banks 2]] getBBox]
puts [format "CHANNELS west bank to tracker %.3f um, tracker to east bank %.3f um,\
 between banks %.3f um, spine %.3f um" \
  [expr {([$tracker_box xMin] - [$box0 xMax]) / double($dbu)}] \
  [expr {([$box2 xMin] - [$tracker_box xMax]) / double($dbu)}] \
  [expr {([$box0 yMin] - [$box1 yMax]) / double($dbu)}] \
  [expr {([$box2 xMin] - [$box0 xMax]) / double($dbu)}]]
