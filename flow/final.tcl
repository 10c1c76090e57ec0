source flow/setup.tcl
read_db $results/fill.odb
set_repair_tradeoff
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]
set start [clock seconds]
set_flow_wires

# PARASITICS OF THE ROUTED LAYOUT
# Extracted from the filled layout in a session of its own (fill.spef), for all corners.
read_spef $results/fill.spef

# LAST VIOLATIONS
proc worst_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : 0.0}
}
set setup_before [worst_slack max]
set hold_before [worst_slack min]
puts [format "ECO before: setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
# Pins over the library's slew or load limits (320 ps of slew) on the extracted wires also
# call for the repair: at the top, where global routes get setup repair alone, the routed
# wires left 91 such pins on nets from the north banks' outputs and across the band. A level
# may hold its slew below the library's limit here (final_slew_limit, ps), since sign-off's
# extraction reads some nets up to 1.5% slower than the flow's.
if {[info exists final_slew_limit]} {
  set_max_transition $final_slew_limit [current_design]
}
set limits_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO before: $limits_before pins over their slew or load limits"

# HOLD BUFFERS TRIMMED AT PORTS
# Where the settings name input ports (trim_hold_ports), the hold buffers on each one's path
# are taken out, nearest the port first, as long as the hold slack left at the fast corner on
# the extracted wires stays at least trim_hold_keep. At the top the acknowledgment inputs
# reach registers inside the tracker: the repairs sized their hold buffers on estimated wires
# and left 35 to 78 ps of hold slack at FF after routing, and flat timing, which counts their
# budget from the tracker's registers, missed setup behind them by 26.3 ps at SS.
if {[info exists trim_hold_ports]} {
  set trimmed {}
  foreach port [get_ports $trim_hold_ports] {
    set path [find_timing_paths -from $port -path_delay min -corner ff]
    set room [expr {[get_property $path slack] - $trim_hold_keep}]
    set previous 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "output" && [regexp {^(hold[0-9]+)/} $name -> buffer]} {
        set delay [expr {$arrival - $previous}]
        if {$delay > $room} {
          break
        }
        set room [expr {$room - $delay}]
        lappend trimmed $buffer
      }
      set previous $arrival
    }
  }
  puts "ECO [llength $trimmed] hold buffers at [llength [get_ports $trim_hold_ports]] ports to take out"
  if {[llength $trimmed] > 0} {
    # The nets on both sides of each buffer are routed again as one.
    set touched {}
    foreach buffer $trimmed {
      foreach iterm [[$block findInst $buffer] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched [$net getName]
        }
      }
    }
    remove_fillers
    global_route -start_incremental
    remove_buffers {*}$trimmed
    detailed_placement
    set rerouted 0
    foreach name [lsort -unique $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    global_route -end_incremental
    set bottom_layer [lindex [split $routing_layers -] 0]
    set top_layer [lindex [split $routing_layers -] 1]
    set time_limit [expr {[info exists route_time_limit] ? [list -droute_time_limit $route_time_limit] : {}}]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $results/trim_drc.rpt -verbose 1 {*}$time_limit
    filler_placement $filler_masters
    global_connect
    check_placement
    set report [open $results/trim_drc.rpt]
    puts "ECO $rerouted nets rerouted; ROUTE [regexp -all -line {^\s*violation type} [read $report]] violations left by the router"
    close $report
  }
}

if {$setup_before < 0 || $hold_before < 0 || $limits_before > 0} {
  set bottom_layer [lindex [split $routing_layers -] 0]
  set top_layer [lindex [split $routing_layers -] 1]
  set time_limit [expr {[info exists route_time_limit] ? [list -droute_time_limit $route_time_limit] : {}}]
  if {[info exists final_repair] && $final_repair eq "routed"} {
    # REPAIR ON EXTRACTED WIRES, ROUTED AGAIN BY ROUNDS
    # A level whose routed layout misses by far (final_repair in its settings) is repaired by
    # rounds, each extracted, repaired, routed again and kept only if it gained.
    # The router's time limit holds for all rounds together (final_route_time_limit).
    remove_fillers
    repair_routed_timing -rounds $final_repair_rounds -setup_margin 0 -hold_margin 0 \
      -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
      -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $results/final_drc.rpt -droute_time_limit $final_route_time_limit]
    filler_placement $filler_masters
    global_connect
    check_placement
    set report [open $results/final_drc.rpt]
    puts "ROUTE [regexp -all -line {^\s*violation type} [read $report]] violations left by the router"
    close $report
  } else {
    # Places and masters before the repair, to find the nets whose pins change or move.
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # REPAIR ON THE ROUTED DATABASE
    # Fillers leave the rows for the repair, and the router later reroutes only the nets
    # that the repair touched.
    remove_fillers
    global_route -start_incremental
    if {$limits_before > 0} {
      repair_design
    }
    if {$setup_before < 0} {
      repair_timing -setup -setup_margin 0
    }
    repair_timing -hold -hold_margin 0 -max_buffer_percent 50
    detailed_placement

    # Wires of every net on a new, resized or moved cell are destroyed, so that the router
    # reaches the new pins.
    set touched [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "ECO [dict size $touched] nets rerouted"
    global_route -end_incremental

    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $results/final_drc.rpt -verbose 1 {*}$time_limit
    filler_placement $filler_masters
    global_connect
    check_placement
    set report [open $results/final_drc.rpt]
    puts "ROUTE [regexp -all -line {^\s*violation type} [read $report]] violations left by the router"
    close $report
  }
} else {
  puts "ECO nothing to repair"
}
# KEPT BUFFERS ON SLOW PATHS
# Port buffers and band repeaters keep their cells and places through the repairs, since
# they belong to the floorplan. Where a path through them still misses setup (or the margin) on the routed
# layout, they take the SLVT cell of the same size, which keeps every wire. The top's first
# layout with the chains ordered by clock gate missed by 6.6 ps from a bank's scan output
# across the tracker's band to its south pin, with the repair unable to gain. A level may
# ask for a margin (kept_buffer_margin) where sign-off's extraction reads its long wires
# slower than the flow's.
set kept_margin [expr {[info exists kept_buffer_margin] ? $kept_buffer_margin : 0.0}]
if {[worst_slack max] < $kept_margin} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/final_eco.spef
  read_spef $results/final_eco.spef
  set db [ord::get_db]
  set swapped {}
  foreach path [find_timing_paths -path_delay max -slack_max $kept_margin -group_path_count 10000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_property $pin instance]]
      set master [[$inst getMaster] getName]
      set twin [$db findMaster [regsub {_(R|L)$} $master _SL]]
      if {![$inst isDoNotTouch] || ![string match BUF* $master] || $twin eq "NULL" || $master eq [$twin getName]} {
        continue
      }
      $inst setDoNotTouch 0
      $inst swapMaster $twin
      $inst setDoNotTouch 1
      lappend swapped [$inst getName]
    }
  }
  puts [format "ECO %d kept buffers on paths under %.1f ps took SLVT cells, setup WNS %.1f ps" [llength $swapped] \
    $kept_margin \
    [worst_slack max]]
}

# BAND REPEATERS WITH SLOW EDGES
# Each net that crosses the band runs between a repeater at each edge (place.tcl), and a route
# that detours lengthens a few of them. Where the slew at the far repeater's input exceeds
# band_slew_limit (settings) on the extracted routed wires, the near repeater takes the SLVT
# cell of the same size, which keeps every wire. Sign-off's extraction read these nets up to
# 1.5% slower than the flow's: 321.7 ps against 317.2 ps at one far repeater, over the 320 ps
# limit, in the whole run of commit 8ea5d16, where the SLVT twin reads 304.0 ps in the flow.
if {[info exists band_slew_limit] && [llength [get_cells -quiet band_far*]] > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/final_eco.spef
  read_spef $results/final_eco.spef
  set db [ord::get_db]
  set fast_drivers {}
  set worst_after 0.0
  foreach far [get_cells band_far*] {
    set pin [get_pins [get_full_name $far]/A]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $band_slew_limit} {
      continue
    }
    set driver_pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set driver [sta::sta_to_db_inst [get_property $driver_pin instance]]
    set master [[$driver getMaster] getName]
    set twin [$db findMaster [regsub {_(R|L)$} $master _SL]]
    if {$twin eq "NULL" || $master eq [$twin getName]} {
      continue
    }
    $driver setDoNotTouch 0
    $driver swapMaster $twin
    $driver setDoNotTouch 1
    set after [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst_after [expr {max($worst_after, $after)}]
    lappend fast_drivers [$driver getName]
  }
  puts [format "ECO %d band repeaters over %.0f ps of slew at the far input took SLVT cells, worst now %.1f ps" \
    [llength $fast_drivers] $band_slew_limit $worst_after]

  # A net whose route detours round a full stretch of the band can stay over the limit with
  # the SLVT twin. Its near repeater then takes the smallest larger SLVT buffer that meets the
  # limit (band_upsize_cells), the legalizer makes room, and every net on a cell that changed
  # or moved is routed again.
  if {[info exists band_upsize_cells] && $worst_after > $band_slew_limit} {
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set upsized {}
    foreach far [get_cells band_far*] {
      set pin [get_pins [get_full_name $far]/A]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $band_slew_limit} {
        continue
      }
      set driver_pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      set driver [sta::sta_to_db_inst [get_property $driver_pin instance]]
      $driver setDoNotTouch 0
      foreach cell $band_upsize_cells {
        $driver swapMaster [$db findMaster $cell]
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $band_slew_limit} {
          break
        }
      }
      $driver setDoNotTouch 1
      lappend upsized [$driver getName]
    }
    remove_fillers
    global_route -start_incremental
    detailed_placement
    set rerouted 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr rerouted
        }
      }
    }
    global_route -end_incremental
    set bottom_layer [lindex [split $routing_layers -] 0]
    set top_layer [lindex [split $routing_layers -] 1]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $results/band_drc.rpt -verbose 1
    filler_placement $filler_masters
    global_connect
    check_placement
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/final_eco.spef
    read_spef $results/final_eco.spef
    set worst_after 0.0
    foreach far [get_cells band_far*] {
      set pin [get_pins [get_full_name $far]/A]
      set worst_after [expr {max($worst_after, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set report [open $results/band_drc.rpt]
    puts [format "ECO %d band repeaters took a larger SLVT buffer, %d nets rerouted, ROUTE %d violations; worst %.1f ps, setup WNS %.1f ps" \
      [llength $upsized] $rerouted [regexp -all -line {^\s*violation type} [read $report]] $worst_after [worst_slack max]]
    close $report
  }
}
puts "TIME eco [expr {[clock seconds] - $start}] s"

write_db $results/final.odb
write_def $results/final.def
