# SRAMS
set meta [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set inst
}] 0]
set wheel [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set inst
}] 0]
set meta_height [expr {[[$meta getMaster] getHeight] / double($dbu)}]
set wheel_height [expr {[[$wheel getMaster] getHeight] / double($dbu)}]
puts "MACROS metadata [$meta getName], wheel [$wheel getName]"

# OUTLINE
# Near square: the SRAMs and the placed cell area at the width's utilization (2,258 um2 of
# SRAMs and 5,180 um2 of cells with scan at 56% gave 107.4 um a side with the netlist of the
# first placement record); the height follows from the core's utilization. Both SRAMs fit on the west edge one above the other
# (46.8 + 42 = 88.8 um).
set core_side [expr {sqrt($macro_area + $placed_area / $width_utilization)}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {($macro_area + $placed_area / $utilization) / $core_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
if {$core_height < $meta_height + $wheel_height} {
  error "the core is too low for the two SRAMs on its west edge"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]"
source $platform/openRoad/make_tracks.tcl

# SRAM PLACES
# The wheel takes the north-west corner and the metadata SRAM the west edge below it, both
# mirrored so that their pins face the bitmap logic in the centre.
set core_top [expr {$core_margin + $core_height}]
place_macro -macro_name [$wheel getName] -location "$core_margin [expr {$core_top - $wheel_height}]" -orientation MY
place_macro -macro_name [$meta getName] \
  -location "$core_margin [expr {$core_top - $wheel_height - $meta_height}]" -orientation MY

# MEASURED PLACES
foreach inst [list $wheel $meta] {
  set box [$inst getBBox]
  puts [format "MACRO %s at %.3f %.3f %.3f %.3f %s" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    [$inst getOrient]]
}
set logic_width [expr {$core_margin + $core_width - [[$wheel getBBox] xMax] / double($dbu)}]
puts [format "CHANNELS logic east of the wheel %.3f um, below the SRAMs %.3f um" $logic_width \
  [expr {([[$meta getBBox] yMin]) / double($dbu) - $core_margin}]]
