# SETUP AND HOLD BY CLOCK
# Worst over the corners of the session: setup binds at the slow one and hold at the fast.
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_group $name -path_delay $delay -sort_by_slack -group_path_count 1]
    set worst [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : "none"}]
    set total 0.0
    set count 0
    foreach failing [find_timing_paths -path_group $name -path_delay $delay -slack_max 0 \
                       -group_path_count 100000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $failing slack]}]
      incr count
    }
    puts [format "TIMING %s %s WNS %s ps, TNS %.1f ps, %d failing endpoints" $name $check \
      [expr {$worst eq "none" ? $worst : [format %.1f $worst]}] $total $count]
  }
}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] > 0} {
    puts [format "TIMING all groups %s WNS %.1f ps" $check [get_property [lindex $paths 0] slack]]
  }
}
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS, AREA AND VT
set report_block [ord::get_db_block]
set report_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$report_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $report_dbu / $report_dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
set core [$report_block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $report_dbu / $report_dbu - $macro_area}]
puts [format "CELLS %d placed, %d SLVT (%.1f%%), %.1f um2, utilization %.1f%%" $cell_count $slvt_count \
  [expr {100.0 * $slvt_count / $cell_count}] $cell_area [expr {100.0 * $cell_area / $free_area}]]
