source flow/setup.tcl

# DESIGN
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# MEASURED AREA
# Each flop that the scan stage will swap is counted at the size of its scan twin, so the
# floorplan is sized for the netlist as it will be placed.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  if {[string match DFFHQN* [$master getName]] && $twin ne "NULL"} {
    incr flop_count
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
set placed_area [expr {$cell_area + $scan_growth}]
puts [format "AREA cells %.1f um2, scan twins of %d flops %.1f um2, placed %.1f um2, macros %.1f um2" \
  $cell_area $flop_count $scan_growth $placed_area $macro_area]

# OUTLINE, MACROS AND KEEP-OUTS
set site_width 0.054
set row_height 0.27

# M6 TRACKS
# A level calls this after the kit's tracks. The kit puts M4 at 0.012 on a 0.048 um pitch and
# M6 at 0.016 on 0.064: modulo their common 0.016 um the two grids differ by 0.004 um, so a
# partition with pins on both layers that is mirrored top to bottom lands one of them off
# the parent's tracks, whatever its place. With M6 at 0.012 in both the partition and its
# parent, the bank's M4 and M6 pins lie on the top's tracks upright and mirrored alike.
set m6_track_offset 0.012
proc set_m6_tracks {} {
  global block m6_track_offset
  set layer [[ord::get_db_tech] findLayer M6]
  odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $m6_track_offset -y_pitch 0.064
}
source flow/$level/floorplan.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# REPORT
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die [$block getDieArea]
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "OUTLINE die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_width $core_height \
  [expr {$core_height / $core_width}]]
puts [format "UTILIZATION netlist %.1f%%, with scan twins %.1f%%, taps %.1f um2" \
  [expr {100.0 * $cell_area / $free_area}] [expr {100.0 * $placed_area / $free_area}] $tap_area]

write_db $results/floorplan.odb
write_def $results/floorplan.def
