# EAST EDGE BANDS
# Every signal pin is on the east edge, facing the top's spine. Each SRAM row has a band
# of the edge with the write and read data of the lanes in that row, so that a lane's
# bits run straight from its pins through the strip to its SRAM; in each band the write
# data comes first from the top, then the read data. The controls and the clock take the
# middle of the edge, beside the arbiter.
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set band [expr {$core_height / 3}]
set lane_bands {
  top    {0 3 6}
  middle {1 4}
  bottom {2 5 7}
}
set band_y [dict create bottom $core_y0 middle [expr {$core_y0 + $band}] top [expr {$core_y0 + 2 * $band}]]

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

# BANDS
# Pins are spread evenly over their band in the order listed, alternately on M4 and M6,
# each on the nearest track of its layer.
set die_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
set track_offset [dict create M4 0.012 M6 0.016]
set track_pitch [dict create M4 0.048 M6 0.064]
foreach {name lanes} $lane_bands {
  set y0 [dict get $band_y $name]
  set pins {}
  foreach bus {wr_data rs_data} {
    foreach lane $lanes {
      lappend pins {*}[lane_ports $bus $lane]
    }
  }
  if {$name eq "middle"} {
    set half [expr {[llength $pins] / 2}]
    set pins [concat [lrange $pins 0 [expr {$half - 1}]] \
      [lmap port [get_ports $control_ports] {get_full_name $port}] [lrange $pins $half end]]
  }
  set step [expr {$band / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [lindex $pin_layers_horizontal [expr {$index % 2}]]
    set offset [dict get $track_offset $layer]
    set pitch [dict get $track_pitch $layer]
    set y [expr {$y0 + $band - ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location "$die_x $y" -force_to_die_boundary
    incr index
  }
  puts [format "BAND %s: lanes %s, %d pins, %.1f to %.1f um, %.3f um apart" $name $lanes [llength $pins] \
    $y0 [expr {$y0 + $band}] $step]
}
