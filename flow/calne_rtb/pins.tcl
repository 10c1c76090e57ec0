# EDGES
# Ingress, clock, reset and scan inputs enter north and egress, events and scan outputs
# leave south, both over the spine between the bank columns (north_ports, south_ports in
# settings.tcl). The acknowledgment port enters east, through the channel between the two
# east banks, straight towards the tracker.

set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtb_bank"} continue
  set inst
}]]
set west_box [[lindex $banks 0] getBBox]
set north_east_box [[lindex $banks 2] getBBox]
set south_east_box [[lindex $banks 3] getBBox]
set spine_x0 [expr {[$west_box xMax] / double($dbu) + 1.0}]
set spine_x1 [expr {[$north_east_box xMin] / double($dbu) - 1.0}]
set channel_y0 [expr {[$south_east_box yMax] / double($dbu) + 0.5}]
set channel_y1 [expr {[$north_east_box yMin] / double($dbu) - 0.5}]

# The clock enters at the middle of the north edge, where the trunk starts down the spine.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set clock_x [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name tx_clk -layer M5 -location "$clock_x $die_height" -force_to_die_boundary

set_io_pin_constraint -pin_names [lmap port [get_ports $north_ports] {get_full_name $port}] \
  -region [format "top:%.3f-%.3f" $spine_x0 $spine_x1]
set_io_pin_constraint -pin_names [lmap port [get_ports $south_ports] {get_full_name $port}] \
  -region [format "bottom:%.3f-%.3f" $spine_x0 $spine_x1]
set_io_pin_constraint -pin_names [lmap port [get_ports $east_ports] {get_full_name $port}] \
  -region [format "right:%.3f-%.3f" $channel_y0 $channel_y1]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1.0
puts [format "PINS spine edge %.1f to %.1f um, east channel %.1f to %.1f um" \
  $spine_x0 $spine_x1 $channel_y0 $channel_y1]
