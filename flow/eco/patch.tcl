source flow/setup.tcl
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_flow_sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set start [clock seconds]
set_flow_wires
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
source flow/eco/netlist.tcl
interp recursionlimit {} 20000

# NETLISTS
# The base's synthesized netlist describes the database's logic, gate for gate and net for
# net, before the layout added scan, buffers and repairs; the patched RTL's netlist comes
# from the same synthesis script.
read_netlist base $::env(BASE_NETLIST) $::env(BASE_REGISTERS)
read_netlist eco $::env(ECO_NETLIST) $::env(ECO_REGISTERS)
set old_endpoints [netlist_endpoints base]
set new_endpoints [netlist_endpoints eco]

# CHANGED ENDPOINTS
# An endpoint changes when its simulated values differ; a register of the patched netlist
# that the base lacks is added, and one that only the base has is removed.
set changed {}
set added_registers {}
set removed_registers {}
dict for {key net} $new_endpoints {
  if {![dict exists $old_endpoints $key]} {
    if {[lindex $key 0] ne "register"} {
      error "endpoint $key is not in the base netlist"
    }
    lappend changed $key
    if {[lindex $key 1] ni $added_registers} {
      lappend added_registers [lindex $key 1]
    }
  } elseif {[net_value eco $net] != [net_value base [dict get $old_endpoints $key]]} {
    lappend changed $key
  }
}
dict for {key net} $old_endpoints {
  if {![dict exists $new_endpoints $key]} {
    if {[lindex $key 0] ne "register"} {
      error "endpoint $key is not in the patched netlist"
    }
    if {[lindex $key 1] ni $removed_registers} {
      lappend removed_registers [lindex $key 1]
    }
  }
}
puts "ECO [llength $changed] changed endpoints, [llength $added_registers] registers added,\
  [llength $removed_registers] removed"
foreach key [lsort $changed] {
  puts "  ECO endpoint $key"
}
if {[llength $changed] == 0 && [llength $removed_registers] == 0} {
  error "the patched netlist computes what the base does"
}

# PINS AND NETS
# Changed pins and the nets that they leave are recorded, for the sweep and the router.
# Port buffers are kept from repairs by dont_touch, which is lifted while a pin moves.
set touched [dict create]
set released {}
proc connect_pin {iterm net} {
  global touched released
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] 1
    lappend released [$old getName]
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set touched [$net getName] 1
}

proc db_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc db_sinks {net} {
  set sinks [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

proc db_class {inst} {
  return [cell_class [[$inst getMaster] getName]]
}

# The pin that feeds a load: back from the load through buffers that drive only the next
# one, such as hold buffers, so that they stay on the path.
proc attach_point {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL" || [db_sinks $net] != 1} {
      return $iterm
    }
    set driver [db_driver $net]
    if {$driver eq "" || [db_class [$driver getInst]] ne "BUF"} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# Load pin of an endpoint in the database
proc endpoint_pin {key} {
  global block base_instance new_flops
  lassign $key kind name pin
  switch $kind {
    register {
      if {[info exists new_flops($name)]} {
        return [$new_flops($name) findITerm $pin]
      }
      return [[$block findInst $base_instance($name)] findITerm $pin]
    }
    instance {
      return [[$block findInst $name] findITerm $pin]
    }
    port {
      set driver [db_driver [[$block findBTerm $name] getNet]]
      if {$driver eq "" || [db_class [$driver getInst]] ne "BUF"} {
        error "output $name has no port buffer"
      }
      return [[$driver getInst] findITerm A]
    }
  }
}

# ROUTES
# Fillers leave the rows for the new cells and the fill stage puts them back; the global
# router follows every change from here on, so that only the changed nets are routed again.
remove_fillers
global_route -start_incremental

# NEW REGISTERS
# Each takes the scan twin of its synthesized flop, as the scan stage gives every flop.
array set new_flops {}
set eco_count 0
foreach register $added_registers {
  set name $eco_instance($register)
  set master [$db findMaster [regsub {^DFFHQN} $eco_master($name) SDFH]]
  set flop [odb::dbInst_create $block $master $name]
  if {$flop eq "NULL"} {
    error "register $register: instance $name exists"
  }
  set output [odb::dbNet_create $block "eco_net_[incr eco_count]"]
  [$flop findITerm QN] connect $output
  dict set touched [$output getName] 1
  set new_flops($register) $flop
}

# MATCHING
# From each changed endpoint back, a gate of the patched netlist takes the place of the base
# gate in the same position when both have the same cell class and the base gate fed only
# that position. Such a gate keeps its place and only some of its input pins move; every
# other changed pin is listed to be driven anew.
array set paired {}
array set paired_old {}
set rewires {}
proc match {new_net old_net load} {
  global paired paired_old rewires block
  if {[net_value eco $new_net] == [net_value base $old_net]} {
    return
  }
  lassign [logic_driver eco $new_net] new_gate new_pin
  lassign [logic_driver base $old_net] old_gate old_pin old_output
  if {$new_gate ne "" && $old_gate ne "" && ![info exists paired($new_gate)] && ![info exists paired_old($old_gate)]} {
    set new_cell $::eco_master($new_gate)
    set old_cell $::base_master($old_gate)
    set inst [$block findInst $old_gate]
    if {[master_kind $new_cell] eq "logic" && [master_kind $old_cell] eq "logic" && $new_pin eq $old_pin &&
        [cell_class $new_cell] eq [cell_class $old_cell] && $inst ne "NULL" &&
        [db_class $inst] eq [cell_class $old_cell] && [llength [logic_loads base $old_output]] == 1} {
      set paired($new_gate) $old_gate
      set paired_old($old_gate) $new_gate
      foreach {pin net} $::eco_pins($new_gate) {
        if {[pin_direction $new_cell $pin] ne "OUTPUT"} {
          match $net [pin_net base $old_gate $pin] [$inst findITerm $pin]
        }
      }
      return
    }
  }
  lappend rewires [list $load $new_net]
}

foreach key $changed {
  set new_net [dict get $new_endpoints $key]
  set load [endpoint_pin $key]
  if {[dict exists $old_endpoints $key]} {
    match $new_net [dict get $old_endpoints $key] $load
  } else {
    lappend rewires [list $load $new_net]
  }
}
puts "ECO [array size paired] base gates kept in place, [llength $rewires] pins driven anew"

# BASE LOGIC BY VALUE
# Nets of the base that the patch leaves as they are, by their simulated values; the
# outputs of gates kept in place are left out, since their function changes.
array set old_by_value {}
foreach net [array names base_driver] {
  lassign $base_driver($net) inst pin
  if {[info exists paired_old($inst)] || [master_kind $base_master($inst)] ne "logic"} {
    continue
  }
  set value [net_value base $net]
  if {![info exists old_by_value($value)]} {
    set db_inst [$block findInst $inst]
    if {$db_inst ne "NULL" && [db_class $db_inst] eq [cell_class $base_master($inst)]} {
      set old_by_value($value) [$db_inst findITerm $pin]
    }
  }
}

# NEW LOGIC
# A net of the patched netlist is driven by, in this order: the base gate kept in its
# place, the port's buffer, the register or macro pin, a base net of the same values, an
# inverter on a base net of the opposite values, or a copy of its synthesized gate.
array set built {}
array set copies {}
set new_cells {}
proc db_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_net_[incr ::eco_count]"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master} {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_[incr ::eco_count]"]
  lappend new_cells $inst
  return $inst
}

proc build {net} {
  global built block paired copies old_by_value new_flops base_instance eco_source eco_inputs simulation_mask
  lassign [logic_driver eco $net] inst pin net
  if {[info exists built($net)]} {
    return $built($net)
  }
  if {$net in $eco_inputs} {
    set port_net [[$block findBTerm $net] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [db_class [$iterm getInst]] eq "BUF"} {
        return [set built($net) [db_net [[$iterm getInst] findITerm Y]]]
      }
    }
    return [set built($net) $port_net]
  }
  if {$inst eq ""} {
    error "net $net of the patched netlist has no driver"
  }
  set cell $::eco_master($inst)
  set kind [master_kind $cell]
  if {[info exists paired($inst)]} {
    return [set built($net) [db_net [[$block findInst $paired($inst)] findITerm $pin]]]
  }
  if {$kind eq "register"} {
    set register $eco_source($inst)
    if {[info exists new_flops($register)]} {
      return [set built($net) [db_net [$new_flops($register) findITerm QN]]]
    }
    return [set built($net) [db_net [[$block findInst $base_instance($register)] findITerm QN]]]
  }
  if {$kind in {macro gate}} {
    return [set built($net) [db_net [[$block findInst $inst] findITerm $pin]]]
  }
  set value [net_value eco $net]
  if {[info exists old_by_value($value)]} {
    return [set built($net) [db_net $old_by_value($value)]]
  }
  set opposite [expr {$value ^ $simulation_mask}]
  if {[info exists old_by_value($opposite)]} {
    set inverter [new_cell INVx1_ASAP7_75t_R]
    connect_pin [$inverter findITerm A] [db_net $old_by_value($opposite)]
    return [set built($net) [db_net [$inverter findITerm Y]]]
  }
  if {![info exists copies($inst)]} {
    set copy [new_cell $cell]
    set copies($inst) $copy
    foreach {input input_net} $::eco_pins($inst) {
      if {[pin_direction $cell $input] ne "OUTPUT"} {
        connect_pin [$copy findITerm $input] [build $input_net]
      }
    }
  }
  return [set built($net) [db_net [$copies($inst) findITerm $pin]]]
}

foreach rewire $rewires {
  lassign $rewire load net
  connect_pin [attach_point $load] [build $net]
}

# SWEEP
# Gates whose outputs no longer reach a load are removed, back to the first gate that
# still drives one.
proc sweep {} {
  global block released touched new_cells removed_cells
  while {[llength $released] > 0} {
    set name [lindex $released end]
    set released [lrange $released 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[db_sinks $net] > 0 || [$net isSpecial]} {
      continue
    }
    set driver [db_driver $net]
    if {$driver eq ""} {
      if {[llength [$net getITerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [db_sinks [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
        lappend nets $pin_net
      }
    }
    if {[lsearch -exact $new_cells $inst] >= 0} {
      set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
    } else {
      lappend removed_cells [$inst getName]
    }
    odb::dbInst_destroy $inst
    foreach pin_net $nets {
      if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
        dict unset touched [$pin_net getName]
        odb::dbNet_destroy $pin_net
      } else {
        dict set touched [$pin_net getName] 1
        lappend released [$pin_net getName]
      }
    }
  }
}

set removed_cells {}
sweep

# REMOVED REGISTERS
# The scan link that passed through a removed register joins its neighbours; nothing
# else may still read it.
foreach register $removed_registers {
  set flop [$block findInst $base_instance($register)]
  set scan_in [[$flop findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  set nets [list $output]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[db_class $load] eq "BUF"} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        error "removed register $register still drives [$load getName]"
      }
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      connect_pin $iterm $scan_in
    }
  }
  lappend removed_cells [$flop getName]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
      lappend released [$net getName]
    }
  }
  odb::dbInst_destroy $flop
}

sweep
puts "ECO [llength $new_cells] logic cells added, [llength $removed_cells] cells removed"

# ARBITER CELLS
# The arbiter and its queue are found by their names (arb_patterns) and their fence region.
set arb_cells {}
foreach inst [$block getInsts] {
  foreach pattern $arb_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend arb_cells $inst
      break
    }
  }
}
set region NULL
foreach inst $arb_cells {
  if {[$inst getRegion] ne "NULL"} {
    set region [$inst getRegion]
    break
  }
}
if {$region eq "NULL"} {
  error "no arbiter cell ([join $arb_patterns]) stands in a region"
}
set fence [lindex [$region getBoundaries] 0]
puts "ECO arbiter: [llength $arb_cells] cells, region [$region getName]\
  ([expr {[$fence xMin] / double($dbu)}] [expr {[$fence yMin] / double($dbu)}]\
  [expr {[$fence xMax] / double($dbu)}] [expr {[$fence yMax] / double($dbu)}])"

# CLOCK AND SCAN OF THE NEW REGISTERS
# A new flop takes the clock leaf and scan enable of the nearest arbiter flop on the same
# clock, and enters the scan chain just ahead of it.
proc clock_source {tag inst} {
  set net [pin_net $tag $inst CLK]
  lassign [logic_driver $tag $net] driver
  return [expr {$driver eq "" ? $net : $driver}]
}

# The place that a new cell aims for: the mean place of the placed cells that share its nets,
# or the middle of the fence.
proc aim {inst} {
  global fence
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return [list [expr {([$fence xMin] + [$fence xMax]) / 2}] [expr {([$fence yMin] + [$fence yMax]) / 2}]]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach register $added_registers {
  set flop $new_flops($register)
  lassign [aim $flop] aim_x aim_y
  set source [clock_source eco $eco_instance($register)]
  set nearest ""
  set best inf
  foreach inst $arb_cells {
    set name [$inst getName]
    if {![info exists base_source($name)] || ![[$inst getMaster] isSequential] ||
        [clock_source base $name] ne $source} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    error "register $register: no arbiter flop on clock $source"
  }
  foreach pin {CLK SE} {
    connect_pin [$flop findITerm $pin] [[$nearest findITerm $pin] getNet]
  }
  connect_pin [$flop findITerm SI] [[$nearest findITerm SI] getNet]
  connect_pin [$nearest findITerm SI] [[$flop findITerm QN] getNet]
  $flop setLocation {*}[$nearest getLocation]
  lappend new_cells $flop
  puts "ECO $register: clock [[[$flop findITerm CLK] getNet] getName], ahead of [$nearest getName] in its scan chain"
}
global_connect

# PLACEMENT IN THE FENCE
# New cells join the arbiter's region and start from their aim. Every base cell is locked
# while the detailed placer legalizes them, so that no base cell moves.
array set is_new {}
foreach inst $new_cells {
  set is_new($inst) 1
  if {[$inst getRegion] eq "NULL"} {
    $region addInst $inst
  }
  lassign [aim $inst] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - $width)}]
  set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

# GLOBAL ROUTES OF THE CHANGED NETS
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $results/grt_congestion.rpt
puts "ECO [dict size $touched] nets changed, $rerouted of them had wires"

# TIMING OF THE CHANGED PATHS
# On global routes, over the paths through the new cells.
proc new_path_slack {cells check} {
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $pins] == 0} {
    return [list inf none]
  }
  set paths [find_timing_paths -through $pins -path_delay [dict get {setup max hold min} $check] \
    -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list inf none]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

estimate_parasitics -global_routing
foreach check {setup hold} {
  lassign [new_path_slack $new_cells $check] slack endpoint
  puts [format "ECO new paths before repair: %s WNS %s ps at %s" $check \
    [expr {$slack eq "inf" ? $slack : [format %.1f $slack]}] $endpoint]
  set slack_before($check) $slack
}

# REPAIR OF THE CHANGED PATHS
# Only where the new paths miss: slew and load first, then setup and hold. Base cells stay
# locked throughout, so that only new cells are sized and new buffers are legalized around
# them; the nets that the repair changes are routed again.
if {$slack_before(setup) < 0 || $slack_before(hold) < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists is_new($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_design -match_cell_footprint
  estimate_parasitics -global_routing
  if {[lindex [new_path_slack $new_cells setup] 0] < 0} {
    repair_timing -setup -setup_margin 0 -few_cells -skip_buffer_removal -skip_remap -skip_cell_moves \
      -match_cell_footprint
  }
  if {[lindex [new_path_slack $new_cells hold] 0] < 0} {
    repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves -match_cell_footprint
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set repaired {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    if {[dict exists $before $name]} {
      lappend resized $inst
    } else {
      lappend repaired $inst
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $results/grt_congestion.rpt
  puts "ECO repair: [llength $repaired] cells added, [llength $resized] resized"
  lappend new_cells {*}$repaired
  estimate_parasitics -global_routing
}
foreach check {setup hold} {
  lassign [new_path_slack $new_cells $check] slack endpoint
  puts [format "ECO new paths: %s WNS %s ps at %s" $check \
    [expr {$slack eq "inf" ? $slack : [format %.1f $slack]}] $endpoint]
}
source flow/report.tcl

# LIST OF CHANGES
set record [open $results/eco_cells.txt w]
foreach inst $new_cells {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_cells {
  puts $record "removed $name"
}
if {[info exists resized]} {
  foreach inst $resized {
    puts $record "resized [$inst getName] [[$inst getMaster] getName]"
  }
}
close $record
puts "ECO [llength $new_cells] cells added, [llength $removed_cells] removed"
puts "TIME eco patch [expr {[clock seconds] - $start}] s"

write_db $results/patch.odb
write_def $results/patch.def
