# EAST EDGE ZONE
# Every signal pin is on the east edge, facing the top's spine, within the upper part of the
# edge (pin_zone_height in the settings). At the top the south banks are mirrored top to
# bottom, so every bank's pins lie away from the tracker's band, whose two channels then
# carry only the nets that cross the band. In the zone the lanes follow their SRAM rows from
# the top (top, middle, bottom row), each row's write data first, then its read data, so a
# lane's bits run from its pins through the strip to its SRAM. The controls and the clock
# close the zone at its lower end, beside the arbiter's fence below it.
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set zone_y0 [expr {$core_y1 - $pin_zone_height}]
set lane_rows {
  top    {0 3 6}
  middle {1 4}
  bottom {2 5 7}
}

proc lane_ports {bus lane} {
  lmap bit [lsort -integer [lmap port [get_ports "${bus}\[*\]"] {
    regsub {.*\[(\d+)\]} [get_full_name $port] {\1}
  }]] {
    if {$bit / 64 != $lane} continue
    set bit "${bus}\[$bit\]"
  }
}

set control_ports {
  wr_valid wr_row* wr_inj* wr_ready rd_valid rd_row* scan_en scan_mode tx_clk rst_n scan_in* scan_out*
  rs_avail rs_pull rs_valid rs_corr rs_err
}

# ORDER
set pins {}
set groups {}
foreach {name lanes} $lane_rows {
  set first [llength $pins]
  foreach bus {wr_data rs_data} {
    foreach lane $lanes {
      lappend pins {*}[lane_ports $bus $lane]
    }
  }
  lappend groups "lanes $lanes" $first [llength $pins]
}
set first [llength $pins]
lappend pins {*}[lmap port [get_ports $control_ports] {get_full_name $port}]
lappend groups controls $first [llength $pins]

# SPREAD
# Pins are spread evenly over the zone in the order listed, alternately on M4 and M6, each
# on the nearest track of its layer (the tracks as the floorplan set them).
set die_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
set track_offset [dict create]
set track_pitch [dict create]
foreach layer $pin_layers_horizontal {
  set grid [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]]
  dict set track_offset $layer [expr {[lindex $grid 0] / double($dbu)}]
  dict set track_pitch $layer [expr {([lindex $grid 1] - [lindex $grid 0]) / double($dbu)}]
}
set step [expr {$pin_zone_height / [llength $pins]}]
set index 0
foreach pin $pins {
  set layer [lindex $pin_layers_horizontal [expr {$index % 2}]]
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  set y [expr {$core_y1 - ($index + 0.5) * $step}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $pin -layer $layer -location "$die_x $y" -force_to_die_boundary
  incr index
}
foreach {name first last} $groups {
  puts [format "BAND %s: %d pins, %.1f to %.1f um, %.3f um apart" $name [expr {$last - $first}] \
    [expr {$core_y1 - $last * $step}] [expr {$core_y1 - $first * $step}] $step]
}
