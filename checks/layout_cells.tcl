set level $::env(LEVEL)
set odb_file $::env(ODB)
set measure_file $::env(MEASURE)
set out_file $::env(OUT)
set shown [expr {[info exists ::env(SHOWN)] && $::env(SHOWN) ne "" ? $::env(SHOWN) : 12}]
set_thread_count $::env(THREADS)
source flow/$level/settings.tcl

set lines {}
set faults 0

proc say {text} {
  global lines
  puts $text
  lappend lines $text
}

proc keep {text} {
  global lines
  lappend lines $text
}

proc fault {text} {
  global faults
  say "CELLS $text"
  incr faults
}

# A check that cannot run fails.
proc give_up {text} {
  puts "CELLS FAIL $::level: $text"
  exit 1
}

foreach file [list $odb_file $measure_file $::env(NETLIST)] {
  if {![file exists $file]} {
    give_up "no file $file"
  }
}

# DESIGN
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
say "CELLS $level"
say "CELLS database $odb_file"
say "CELLS measurement $measure_file"

# A bad input for the check's own test changes the database here, in a scope of its own.
proc apply_fault {file} {
  source $file
}
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  say "CELLS bad input $::env(FAULT)"
  apply_fault $::env(FAULT)
}

# SYNTHESIZED NAMES
# Instance names of the synthesized netlist, spelled as the layout spells them (an escaped
# name loses its backslash and has its brackets escaped).
set synthesized [dict create]
set channel [open $::env(NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(} $line -> cell name]} {
    dict set synthesized [string map {[ \\[ ] \\]} [regsub {^\\} $name ""]] 1
  }
}
close $channel

# CLASSES
# The measurement's classes of inserted cells, by the name that each stage of the flow
# gives them; a repair buffer or inverter that lies in the band partition's band or on a net
# that crosses it counts as a band repeater, as the measurement counts it.
set class_patterns {
  "port buffers" {^port_buffer[0-9]+$ ^scan_in_buffer_[0-9]+$}
  "scan enable tree" {^scan_en_buffer[0-9]+$}
  "band repeaters" {^band_(near|far)[0-9]+$}
  "hold buffers" {^hold[0-9]+$}
  "clock tree" {^clkbuf_ ^clock_lead2?_}
  "setup repair buffers" {^rebuffer[0-9]+$}
  "slew and load repair buffers" {^load_slew[0-9]+$}
  "rebuilt logic" {^remap[0-9]+$}
}
set class_names [concat [dict keys $class_patterns] {"tie cells"}]
set measure_others {"setup repair buffers" "slew and load repair buffers" "rebuilt logic" "tie cells"}

proc physical_only {master} {
  set name [$master getName]
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]}
}

if {[info exists band_partition]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $band_partition} {
      set band_y0 [[$inst getBBox] yMin]
      set band_y1 [[$inst getBBox] yMax]
    }
  }
  if {![info exists band_y0]} {
    give_up "no instance of the band partition $band_partition"
  }
}

# Place of a pin: its cell's centre, or the pin itself on a block or a port.
proc pin_point {object} {
  if {[string match *dbITerm* $object] && ![[[$object getInst] getMaster] isBlock]} {
    set box [[$object getInst] getBBox]
  } else {
    set box [$object getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc side {y} {
  expr {$y >= $::band_y1 ? "north" : ($y <= $::band_y0 ? "south" : "")}
}

proc net_crosses {net} {
  global net_crossing
  if {![dict exists $net_crossing $net]} {
    set sides {}
    foreach object [concat [$net getITerms] [$net getBTerms]] {
      lappend sides [side [lindex [pin_point $object] 1]]
    }
    dict set net_crossing $net [expr {"north" in $sides && "south" in $sides}]
  }
  dict get $net_crossing $net
}
set net_crossing [dict create]

set class_of [dict create]
set kept 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [physical_only $master]} {
    continue
  }
  incr placed
  set name [$inst getName]
  if {[dict exists $synthesized $name]} {
    incr kept
    continue
  }
  set class ""
  dict for {kind patterns} $class_patterns {
    foreach pattern $patterns {
      if {$class eq "" && [regexp $pattern $name]} {
        set class $kind
      }
    }
  }
  if {$class eq "" && [string match TIE* [$master getName]] && [regexp {_[0-9]+$} $name]} {
    set class "tie cells"
  }
  if {$class in {"setup repair buffers" "slew and load repair buffers"} && [info exists band_y0] &&
      [regexp {^(BUF|HB|INV)} [$master getName]]} {
    set box [$inst getBBox]
    set crossing 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [net_crosses $net]} {
        set crossing 1
      }
    }
    if {([$box yMin] >= $band_y0 && [$box yMax] <= $band_y1) || $crossing} {
      set class "band repeaters"
    }
  }
  if {$class eq ""} {
    fault "UNCLASSED $name [$master getName]: no stage of the flow gives this name"
    continue
  }
  dict set class_of $name $class
}

# REPEATERS
# An inserted cell with one signal input and one output passes its net on; the rebuilt logic,
# tie cells and any gate among the inserted cells are drivers of their own.
proc signal_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  list $inputs $outputs
}

set repeater [dict create]
dict for {name class} $class_of {
  if {$class in {"rebuilt logic" "tie cells"}} {
    continue
  }
  lassign [signal_pins [$block findInst $name]] inputs outputs
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    dict set repeater $name 1
  }
}

# ROOTS
# The root of an inserted repeater is the first driver upstream that is no inserted
# repeater: a port, a partition's output pin, a register, or a gate. A root is kept as P:port
# or I:instance/pin.
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list P:[$bterm getName] $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list I:[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
    }
  }
  return {}
}

set root_object [dict create]
set root_reason [dict create]
set root_memo [dict create]
proc root_of {inst} {
  global root_memo root_object root_reason repeater
  set chain {}
  set root ""
  set current $inst
  while {1} {
    set name [$current getName]
    if {[dict exists $root_memo $name]} {
      set root [dict get $root_memo $name]
      break
    }
    lappend chain $name
    if {[llength $chain] > 1000} {
      set reason "a loop of repeaters"
      break
    }
    set net [[lindex [signal_pins $current] 0 0] getNet]
    if {$net eq "NULL"} {
      set reason "the input of $name is not connected"
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set reason "net [$net getName] has no driver"
      break
    }
    lassign $driver id object
    if {[string match *dbITerm* $object] && [dict exists $repeater [[$object getInst] getName]]} {
      set current [$object getInst]
      continue
    }
    dict set root_object $id $object
    set root $id
    break
  }
  foreach name $chain {
    dict set root_memo $name $root
    if {$root eq ""} {
      dict set root_reason $name $reason
    }
  }
  return $root
}

# NAMES OF ROOTS
# Bit indices fold to [*], so that a bus or an array of registers is one root; an anonymous
# gate is named by its cell and the registers, ports and partition pins that feed it within
# three levels of logic (deeper logic shows as "logic").
proc fold {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_[A-Za-z0-9_]*$} $name "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc family {master} {
  set name [$master getName]
  if {![regsub {x[0-9]+(p[0-9]+)?[A-Za-z]*_ASAP7_.*$} $name "" short]} {
    regsub {_ASAP7_.*$} $name "" short
  }
  return $short
}

proc describe {id} {
  global root_object class_of synthesized
  set object [dict get $root_object $id]
  if {[string match *dbBTerm* $object]} {
    return [list port [fold [$object getName]]]
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [list partition [fold [$inst getName]/[[$object getMTerm] getName]]]
  }
  if {[$master isSequential]} {
    return [list register [fold [$inst getName]]]
  }
  set kind [expr {[dict exists $class_of [$inst getName]] ? [string map {" " _} [dict get $class_of [$inst getName]]] :
    ([dict exists $synthesized [$inst getName]] ? "gate" : "unclassed")}]
  set sources [lsort -unique [gate_sources $inst 3]]
  if {[llength $sources] > 6} {
    set sources [concat [lrange $sources 0 5] "+[expr {[llength $sources] - 6}]"]
  }
  return [list $kind "[family $master]([join $sources ,])"]
}

proc gate_sources {inst depth} {
  global repeater root_object
  set sources {}
  foreach iterm [lindex [signal_pins $inst] 0] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      lappend sources undriven
      continue
    }
    lassign $driver id object
    if {[string match *dbITerm* $object] && [dict exists $repeater [[$object getInst] getName]]} {
      set id [root_of [$object getInst]]
      if {$id eq ""} {
        lappend sources undriven
        continue
      }
      set object [dict get $root_object $id]
    } else {
      dict set root_object $id $object
    }
    if {[string match *dbBTerm* $object]} {
      lappend sources [fold [$object getName]]
      continue
    }
    set driver_inst [$object getInst]
    set master [$driver_inst getMaster]
    if {[$master isBlock]} {
      lappend sources [fold [$driver_inst getName]/[[$object getMTerm] getName]]
    } elseif {[$master isSequential]} {
      lappend sources [fold [$driver_inst getName]]
    } elseif {[string match TIE* [$master getName]]} {
      lappend sources [family $master]
    } elseif {$depth > 1} {
      lappend sources {*}[gate_sources $driver_inst [expr {$depth - 1}]]
    } else {
      lappend sources logic
    }
  }
  return $sources
}

# Every inserted cell to its root; a repeater without one cannot be classed.
set members [dict create]
dict for {name class} $class_of {
  set inst [$block findInst $name]
  if {[dict exists $repeater $name]} {
    set root [root_of $inst]
    if {$root eq ""} {
      fault "NO ROOT $name: [dict get $root_reason $name]"
      set root none
    }
  } else {
    lassign [signal_pins $inst] inputs outputs
    if {[llength $outputs] == 0} {
      fault "NO ROOT $name: no output"
      set root none
    } else {
      set root I:$name/[[[lindex $outputs 0] getMTerm] getName]
      dict set root_object $root [lindex $outputs 0]
    }
  }
  dict lappend members $root $name
}

# TREES
# The nets that a root drives through inserted repeaters: its loads (inputs of other cells,
# partition pins and output ports) and the units that hold them, the half-perimeter of the
# box around every pin, and whether its pins lie on both sides of the band. A load's unit is
# its partition, its cell's named instances (u_*), "gates" for an anonymous gate, or "ports".
proc unit {pin} {
  if {[string match *dbBTerm* $pin]} {
    return ports
  }
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]
  }
  set units {}
  foreach part [split [string map {\\ ""} [$inst getName]] .] {
    if {![string match u_* $part]} {
      break
    }
    lappend units $part
  }
  expr {[llength $units] > 0 ? [join $units .] : "gates"}
}

proc tree {object} {
  global repeater
  set net [$object getNet]
  lassign [pin_point $object] x0 y0
  set x1 $x0
  set y1 $y0
  set sides [list [side_or_none $y0]]
  set loads 0
  set units [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
      if {[string match *dbITerm* $pin]} {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        if {[dict exists $repeater [$inst getName]]} {
          lappend queue [[lindex [signal_pins $inst] 1 0] getNet]
        } else {
          incr loads
          dict incr units [unit $pin]
        }
      } elseif {[$pin getIoType] eq "INPUT"} {
        continue
      } else {
        incr loads
        dict incr units ports
      }
      lassign [pin_point $pin] x y
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
      lappend sides [side_or_none $y]
    }
  }
  set crosses [expr {"north" in $sides && "south" in $sides}]
  list $loads [expr {($x1 - $x0 + $y1 - $y0) / $::dbu}] $crosses $units
}

proc side_or_none {y} {
  expr {[info exists ::band_y0] ? [side $y] : ""}
}

# GROUPS
# Per class, the roots whose trees hold cells of that class, folded by name.
set groups [dict create]
dict for {root names} $members {
  if {$root eq "none"} {
    lassign {none none 0 0.0 0 {}} kind name loads spread crosses units
  } else {
    lassign [describe $root] kind name
    lassign [tree [dict get $root_object $root]] loads spread crosses units
  }
  set cells [dict create]
  set area [dict create]
  foreach cell $names {
    set master [[$block findInst $cell] getMaster]
    set class [dict get $class_of $cell]
    dict incr cells $class
    dict set area $class [expr {([dict exists $area $class] ? [dict get $area $class] : 0.0) +
      double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict for {class count} $cells {
    set key [list $class $kind $name]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create cells 0 area 0.0 drivers 0 loads 0 loads_max 0 spread 0.0 spread_max 0.0 \
        crossing 0 units {}]
    }
    set group [dict get $groups $key]
    dict incr group cells $count
    dict set group area [expr {[dict get $group area] + [dict get $area $class]}]
    dict incr group drivers
    dict incr group loads $loads
    dict set group loads_max [expr {max([dict get $group loads_max], $loads)}]
    dict set group spread [expr {[dict get $group spread] + $spread}]
    dict set group spread_max [expr {max([dict get $group spread_max], $spread)}]
    dict incr group crossing $crosses
    dict for {place number} $units {
      dict set group units $place [expr {([dict exists $group units $place] ? [dict get $group units $place] : 0) + $number}]
    }
    dict set groups $key $group
  }
}

# REPORT
# One line for each group, largest first, in every class; the terminal shows the first few.
set totals [dict create]
foreach class $class_names {
  set rows {}
  dict for {key group} $groups {
    if {[lindex $key 0] eq $class} {
      lappend rows [list [dict get $group cells] [lindex $key 2] $key]
    }
  }
  set count 0
  set area 0.0
  set index 0
  foreach row [lsort -integer -decreasing -index 0 [lsort -index 1 $rows]] {
    set key [lindex $row 2]
    set group [dict get $groups $key]
    set drivers [dict get $group drivers]
    set band [expr {[info exists band_y0] ? "[dict get $group crossing]/$drivers" : "-"}]
    # The three units with most loads
    set places [lrange [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {place number} [dict get $group units] {
      list $place $number
    }]]] 0 2]
    set where [join [lmap place $places {join $place :}] ,]
    set text [format "CELLS GROUP class=%s cells=%d area=%.2f drivers=%d loads=%d loads_max=%d spread=%.1f spread_max=%.1f\
 band=%s loads_in=%s kind=%s root=%s" [string map {" " _} $class] [dict get $group cells] [dict get $group area] \
      $drivers [dict get $group loads] [dict get $group loads_max] [expr {[dict get $group spread] / $drivers}] \
      [dict get $group spread_max] $band [expr {$where eq "" ? "-" : $where}] [lindex $key 1] [lindex $key 2]]
    if {[incr index] <= $shown} {
      say $text
    } else {
      keep $text
    }
    incr count [dict get $group cells]
    set area [expr {$area + [dict get $group area]}]
  }
  dict set totals $class [list $count $area [llength $rows]]
}

# AGAINST THE MEASUREMENT
# The measurement's report gives each class of inserted cells in its line of cells beyond
# synthesis, with the repairs, rebuilt logic and tie cells together as others and apart in a
# line of their own.
set channel [open $measure_file]
set report [read $channel]
close $channel
set measured [dict create]
foreach {heading pattern} {placed {cells placed +(\d+),} kept {cells placed from synthesis +(\d+) of}
    beyond {cells placed beyond synthesis +\d+: ([^\n]*)} others {cells placed, others +([^\n]*)}} {
  if {![regexp -line "^MEASURE $pattern" $report -> value]} {
    give_up "no line of $heading cells in $measure_file"
  }
  if {$heading in {placed kept}} {
    dict set measured $heading $value
    continue
  }
  foreach item [split [string trim $value] ,] {
    if {![regexp {^\s*(.*\S)\s+(\d+)$} $item -> class count]} {
      give_up "cannot read '$item' in $measure_file"
    }
    dict set measured $class $count
  }
}

set others 0
foreach class $class_names {
  lassign [dict get $totals $class] count area roots
  if {$class in $measure_others} {
    incr others $count
  }
  # A class that the level does not have and the measurement does not name is left out.
  if {[dict exists $measured $class]} {
    set expected [dict get $measured $class]
  } elseif {$count == 0} {
    continue
  } else {
    set expected none
  }
  set verdict [expr {$expected eq $count ? "ok" : "MISS"}]
  if {$verdict ne "ok"} {
    incr faults
  }
  say [format "CELLS TOTAL class=%s cells=%d area=%.2f groups=%d measure=%s %s" [string map {" " _} $class] $count $area \
    $roots $expected $verdict]
}
foreach {class count} [list kept $kept others $others placed $placed] {
  set expected [expr {[dict exists $measured $class] ? [dict get $measured $class] : "none"}]
  set verdict [expr {$expected eq $count ? "ok" : "MISS"}]
  if {$verdict ne "ok"} {
    incr faults
  }
  say [format "CELLS TOTAL class=%s cells=%d measure=%s %s" $class $count $expected $verdict]
}
dict for {class count} $measured {
  if {$class ni $class_names && $class ni {kept others placed}} {
    fault "TOTAL class=[string map {" " _} $class] cells=none measure=$count MISS"
  }
}

# RESULT
if {$faults == 0} {
  say "CELLS PASS $level"
} else {
  say "CELLS FAIL $level: $faults faults"
}
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
exit [expr {$faults == 0 ? 0 : 1}]
