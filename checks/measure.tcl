set level $::env(LEVEL)
set def_file $::env(DEF)
set platform $::env(PLATFORM_DIR)
set out_file $::env(OUT)
set_thread_count $::env(THREADS)
source flow/$level/settings.tcl

# TARGETS
# From the statement of work, Requirements: 56% utilization in both partitions (held within
# one point, 55 to 57%), channels between partitions at most 12 um, SLVT at most 28% of the cells.
# The cell plan is the specification's size of each level from synthesis at SLOTS = 220 (the
# first estimates of 20,000, 22,000 and 11,000 cells left out the top's replay buffer, write
# queue and per-bank response queues). The cell ceilings and die area goals are the locked
# limits.
set utilization_range {0.55 0.57}
set channel_max 12.0
set slvt_max 0.28
# Skew among each level's own registers at SS, the target of the clock plan (doc/spec.rst).
set skew_max 40.0
set plan [dict create rtb_bank 13600 rtb_tracker 35900 calne_rtb 44700]
set plan_total 135000
set instances [dict create rtb_bank 4 rtb_tracker 1 calne_rtb 1]
set aspect_targets [dict create rtb_bank "about 2:1" rtb_tracker "near square" calne_rtb "near square"]

set lines {}
set misses 0

proc say {text} {
  global lines
  puts $text
  lappend lines $text
}

proc judge {name value target ok} {
  global misses
  if {$ok} {
    say [format "MEASURE %-34s %-40s %-22s ok" $name $value $target]
  } else {
    say [format "MEASURE %-34s %-40s %-22s MISS" $name $value $target]
    incr misses
  }
}

proc report {name value {target ""}} {
  say [format "MEASURE %-34s %-40s %s" $name $value $target]
}

# Cells that only fill rows or feed the grid are no logic.
proc physical_only {master} {
  set name [$master getName]
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]}
}

proc locked_ceiling {level} {
  set file [open signoff/$level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp -line {^cells\s*=\s*(\d+)} $text -> ceiling]} {
    error "no cells ceiling in signoff/$level.limits.toml"
  }
  return $ceiling
}

proc locked_goal {level figure} {
  set file [open signoff/$level.limits.toml]
  set lines [split [read $file] \n]
  close $file
  set current ""
  foreach line $lines {
    if {[regexp {^\s*\[} $line]} {
      set current ""
    }
    regexp {^\s*figure\s*=\s*"([^"]+)"} $line -> current
    if {$current eq $figure && [regexp {^\s*max\s*=\s*([0-9.]+)} $line -> limit]} {
      return $limit
    }
  }
  error "no goal on $figure in signoff/$level.limits.toml"
}

# Standard cells of a netlist, counted by instance lines whose cell is a library master.
# With a variable name, their instance names are also kept there as the layout spells them
# (an escaped name loses its backslash and has its brackets escaped).
proc netlist_cells {file {names_variable ""}} {
  if {$names_variable ne ""} {
    upvar $names_variable names
    set names [dict create]
  }
  set db [ord::get_db]
  set channel [open $file]
  set count 0
  set known [dict create]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(} $line -> cell name]} {
      continue
    }
    if {![dict exists $known $cell]} {
      set master [$db findMaster $cell]
      dict set known $cell [expr {$master ne "NULL" && ![$master isBlock] && ![physical_only $master]}]
    }
    if {[dict get $known $cell]} {
      incr count
      if {$names_variable ne ""} {
        dict set names [string map {[ \\[ ] \\]} [regsub {^\\} $name ""]] 1
      }
    }
  }
  close $channel
  return $count
}

# Standard cells placed in a DEF, counted as the level's own cells are below: no block, no
# physical-only cell.
proc def_cells {file} {
  set db [ord::get_db]
  set channel [open $file]
  set count 0
  set known [dict create]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set inside 1
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> cell]} {
      continue
    }
    if {![dict exists $known $cell]} {
      set master [$db findMaster $cell]
      # A partition's SRAMs are no masters of the top; their abstracts are the kit's.
      if {$master eq "NULL" && [file exists $::platform/lef/$cell.lef]} {
        read_lef $::platform/lef/$cell.lef
        set master [$db findMaster $cell]
      }
      if {$master eq "NULL"} {
        error "no master $cell for a component of $file"
      }
      dict set known $cell [expr {![$master isBlock] && [$master isCore] && ![physical_only $master]}]
    }
    if {[dict get $known $cell]} {
      incr count
    }
  }
  close $channel
  if {!$inside} {
    error "no COMPONENTS section in $file"
  }
  return $count
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram $sram_masters {
  read_lef $platform/lef/$ram.lef
}
foreach partition $partitions {
  read_lef $::env(BUILD)/$partition/views/$partition.lef
}

# A tree is timed at each corner, so the libraries come before the layout.
set corners [split $::env(CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  set upper [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${upper}_nldm_${date}.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach ram $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
  }
  foreach partition $partitions {
    read_liberty -corner $corner $::env(BUILD)/$partition/views/${partition}_$corner.lib
  }
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
say "MEASURE $level"
say "MEASURE layout $def_file"
say "MEASURE netlist $::env(NETLIST)"

# A bad input for the check's own test changes the database here, in a scope of its own.
proc apply_fault {file} {
  source $file
}
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  say "MEASURE bad input $::env(FAULT)"
  apply_fault $::env(FAULT)
}

# CELLS AND AREA
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend blocks $inst
    continue
  }
  if {![$master isCore]} {
    continue
  }
  if {[physical_only $master]} {
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# OUTLINE AND UTILIZATION
# Taps are counted with the cells, as the floorplan counts them; fill and decap are not.
set die [$block getDieArea]
# The core is the die less the floorplan's core margin (settings): the DEF holds no core
# outline, and the bounding box of the rows is smaller where the floorplan leaves a channel
# without rows at the core's edge.
set margin [expr {round($core_margin * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
report "die" [format "%.3f x %.3f um" $die_width $die_height]
set die_area [expr {$die_width * $die_height}]
set die_goal [locked_goal $level die_area_um2]
judge "die area" [format "%.0f um2" $die_area] [format "at most %.0f um2" $die_goal] \
  [expr {$die_area <= $die_goal}]
report "aspect height/width" [format "%.2f" [expr {$die_height / $die_width}]] [dict get $aspect_targets $level]

set free_area [expr {[$core dx] / $dbu * [$core dy] / $dbu - $macro_area}]
set utilization [expr {($cell_area + $tap_area) / $free_area}]
set value [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $utilization}] [expr {$cell_area + $tap_area}] $free_area]
if {$level in {rtb_bank rtb_tracker}} {
  lassign $utilization_range low high
  judge "utilization" $value [format "56%%, %.0f to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]] \
    [expr {$utilization >= $low && $utilization <= $high}]
} else {
  # The statement sets the 56% for the partitions; the top's spine is reported only.
  report "utilization (spine)" $value
}
report "taps in the cell area" [format "%.1f%% of the free core" [expr {100 * $tap_area / $free_area}]]

# CHANNELS BETWEEN PARTITIONS
# Two partitions face each other across a channel where their spans overlap and no third
# partition stands between them; the spine beyond the tracker is the top's logic, not a
# channel.
proc between {a b c side} {
  if {$side eq "east"} {
    set low [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    expr {[$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] && [$c yMin] < $high && $low < [$c yMax]}
  } else {
    set low [expr {max([$a xMin], [$b xMin])}]
    set high [expr {min([$a xMax], [$b xMax])}]
    expr {[$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin] && [$c xMin] < $high && $low < [$c xMax]}
  }
}

if {[llength $partitions] > 0} {
  set placed [lmap inst $blocks {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set inst
  }]
  foreach inst $placed {
    set box [$inst getBBox]
    foreach other $placed {
      set obox [$other getBBox]
      if {[$obox xMin] >= [$box xMax] && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
        set side east
        set gap [expr {[$obox xMin] - [$box xMax]}]
      } elseif {[$obox yMin] >= [$box yMax] && [$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]} {
        set side north
        set gap [expr {[$obox yMin] - [$box yMax]}]
      } else {
        continue
      }
      set blocked 0
      foreach third $placed {
        if {$third ne $inst && $third ne $other && [between $box $obox [$third getBBox] $side]} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set width [expr {$gap / $dbu}]
      judge "channel [$inst getName]-[$other getName]" [format "%.3f um" $width] "at most $channel_max um" \
        [expr {$width <= $channel_max + 1e-6}]
    }
  }
  if {[llength $placed] < 2} {
    judge "channels" "[llength $placed] partitions placed" "at least 2" 0
  }
}

# VT
judge "SLVT share" [format "%.1f%% (%d of %d cells)" [expr {100.0 * $slvt / max($cells, 1)}] $slvt $cells] \
  [format "at most %.0f%%" [expr {100 * $slvt_max}]] [expr {$cells > 0 && $slvt <= $slvt_max * $cells}]

# CELL COUNT
# The synthesized netlist is the count that the plan and the ceiling speak of; the placed
# count adds the cells that the layout's stages insert, less those that its repairs take out.
set synthesized [netlist_cells $::env(NETLIST) synthesized_names]
set ceiling [locked_ceiling $level]
set level_plan [dict get $plan $level]
report "cells synthesized" [format "%d, %.2f of the plan" $synthesized [expr {double($synthesized) / $level_plan}]] \
  "plan $level_plan"
report "cells synthesized to ceiling" [format "%d of %d (%.0f%%)" $synthesized $ceiling [expr {100.0 * $synthesized / $ceiling}]] \
  "locked cells"
report "cells placed" [format "%d, %.2f of the plan" $cells [expr {double($cells) / $level_plan}]] "plan $level_plan"

if {$level eq "calne_rtb"} {
  set total $synthesized
  set counted {}
  foreach partition $partitions {
    set file [string map [list $level $partition] $::env(NETLIST)]
    if {![file exists $file]} {
      error "no synthesized netlist $file for the total"
    }
    set count [netlist_cells $file]
    set copies [llength [lmap inst $blocks {
      if {[[$inst getMaster] getName] ne $partition} continue
      set inst
    }]]
    set total [expr {$total + $copies * $count}]
    lappend counted "$copies x $count"
  }
  report "cells synthesized, all levels" [format "%d (%d + %s), %.2f of the plan" $total $synthesized \
    [join $counted " + "] [expr {double($total) / $plan_total}]] "plan $plan_total"

  # Each partition's placed cells from its own layout, the one that its measurement reads.
  set total $cells
  set counted {}
  foreach partition $partitions {
    set file $::env(BUILD)/$partition/final.def
    if {![file exists $file]} {
      set file $::env(BUILD)/$partition/place.def
    }
    if {![file exists $file]} {
      error "no layout of $partition ($::env(BUILD)/$partition/final.def or place.def) for the total"
    }
    set count [def_cells $file]
    set copies [llength [lmap inst $blocks {
      if {[[$inst getMaster] getName] ne $partition} continue
      set inst
    }]]
    set total [expr {$total + $copies * $count}]
    lappend counted "$copies x $count"
  }
  report "cells placed, all levels" [format "%d (%d + %s)" $total $cells [join $counted " + "]] \
    "about 113000 in the statement"
}

# CELLS BY ORIGIN
# Every placed cell falls in one class: physical-only, kept from synthesis (by its name, which
# a flop keeps when the scan stage swaps it for its twin), or inserted by a stage of the flow
# under the name that the stage gives it. Sizing keeps a cell's name and adds none.
# - port buffers: port_buffer<n> (placement stage), scan_in_buffer_<chain> (stitch stage)
# - scan enable tree: scan_en_buffer<n> (placement stage)
# - band repeaters: band_near<n> and band_far<n> (placement stage), and the repair buffers and
#   inverters below that lie in the band partition's band or on a net that crosses it
# - hold buffers: hold<n> (hold repairs of the clock-tree, global-route and last stages)
# - clock tree: clkbuf_* (tree builder), clock_lead_* and clock_lead2_* (SRAM clock branches),
#   both of the clock-tree stage
# - setup repair buffers and inverters: rebuffer<n> (setup repairs of the placement,
#   clock-tree, global-route and last stages)
# - slew and load repair buffers: load_slew<n> (slew and load repairs of the placement, stitch,
#   clock-tree and global-route stages)
# - rebuilt logic: remap<n>, gates that the setup repairs build in place of synthesized logic,
#   which they take out
# - tie cells: a TIEHI or TIELO named after its load, <load>_<n>, which the slew and load
#   repair gives each load of a tie cell
# A cell that fits none of these is unclassified, and the measurement fails on it.
set inserted_patterns {
  "port buffers" {^port_buffer[0-9]+$ ^scan_in_buffer_[0-9]+$}
  "scan enable tree" {^scan_en_buffer[0-9]+$}
  "band repeaters" {^band_(near|far)[0-9]+$}
  "hold buffers" {^hold[0-9]+$}
  "clock tree" {^clkbuf_ ^clock_lead2?_}
  "setup repair buffers" {^rebuffer[0-9]+$}
  "slew and load repair buffers" {^load_slew[0-9]+$}
  "rebuilt logic" {^remap[0-9]+$}
}

# The band: the band partition's span from its south to its north edge, across the level. A
# cell lies in it when it lies wholly between the two edges.
if {[info exists band_partition]} {
  set band_inst ""
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq $band_partition} {
      set band_inst $inst
    }
  }
  if {$band_inst eq ""} {
    error "no instance of the band partition $band_partition"
  }
  set band_y0 [[$band_inst getBBox] yMin]
  set band_y1 [[$band_inst getBBox] yMax]
}

# Sides of the band that a net has pins on: north, south, or both.
proc net_sides {net} {
  global band_y0 band_y1 net_side_cache
  if {[dict exists $net_side_cache $net]} {
    return [dict get $net_side_cache $net]
  }
  set sides {}
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    if {[string match *dbITerm* $object] && ![[[$object getInst] getMaster] isBlock]} {
      set box [[$object getInst] getBBox]
    } else {
      set box [$object getBBox]
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $band_y1} {
      lappend sides north
    } elseif {$y <= $band_y0} {
      lappend sides south
    }
  }
  set sides [lsort -unique $sides]
  dict set net_side_cache $net $sides
  return $sides
}
set net_side_cache [dict create]

set origin [dict create "from synthesis" 0 "port buffers" 0 "scan enable tree" 0 "band repeaters" 0 "hold buffers" 0 \
  "clock tree" 0 "others" 0]
set origin_area [dict map {class count} $origin {expr {0.0}}]
set others [dict create "setup repair buffers" 0 "slew and load repair buffers" 0 "rebuilt logic" 0 "tie cells" 0]
set band_kinds [dict create pairs 0 "repairs on crossing nets" 0 "repairs in the band" 0]
set physical [dict create "taps and end caps" 0 fillers 0]
set unclassified {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  set name [$inst getName]
  if {[physical_only $master]} {
    dict incr physical [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] ?
      "fillers" : "taps and end caps"}]
    continue
  }
  set cell_area_um2 [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $synthesized_names $name]} {
    dict incr origin "from synthesis"
    dict set origin_area "from synthesis" [expr {[dict get $origin_area "from synthesis"] + $cell_area_um2}]
    continue
  }
  set class ""
  foreach {kind patterns} $inserted_patterns {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set class $kind
        break
      }
    }
    if {$class ne ""} {
      break
    }
  }
  if {$class eq "" && [string match TIE* [$master getName]] && [regexp {_[0-9]+$} $name]} {
    set class "tie cells"
  }
  if {$class eq "band repeaters"} {
    dict incr band_kinds pairs
  } elseif {[string match *repair* $class] && [info exists band_y0] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
    set box [$inst getBBox]
    set crossing 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [net_sides $net]] == 2} {
        set crossing 1
      }
    }
    if {[$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} {
      set class "band repeaters"
      dict incr band_kinds "repairs in the band"
    } elseif {$crossing} {
      set class "band repeaters"
      dict incr band_kinds "repairs on crossing nets"
    }
  }
  if {[dict exists $others $class]} {
    dict incr others $class
    set class others
  }
  if {$class eq ""} {
    lappend unclassified $name
    continue
  }
  dict incr origin $class
  dict set origin_area $class [expr {[dict get $origin_area $class] + $cell_area_um2}]
}

set kept [dict get $origin "from synthesis"]
report "cells placed from synthesis" [format "%d of %d (%d taken out in the layout)" $kept $synthesized \
  [expr {$synthesized - $kept}]]
set added [expr {[tcl::mathop::+ {*}[dict values $origin]] - $kept}]
report "cells placed beyond synthesis" [format "%d: %s" $added [join [lmap {class count} $origin {
  if {$class eq "from synthesis" || ($class eq "band repeaters" && ![info exists band_y0])} continue
  format "%s %d" $class $count
}] ", "]]
if {[info exists band_y0]} {
  report "cells placed, band repeaters" [format "%s (band y %.2f to %.2f um)" \
    [join [lmap {kind count} $band_kinds {format "%s %d" $kind $count}] ", "] [expr {$band_y0 / $dbu}] \
    [expr {$band_y1 / $dbu}]]
}
report "cell area by origin" [join [lmap {class area} $origin_area {format "%s %.1f" $class $area}] ", "] "um2"
report "cells placed, others" [join [lmap {kind count} $others {format "%s %d" $kind $count}] ", "]
report "physical-only cells" [join [lmap {kind count} $physical {format "%s %d" $kind $count}] ", "] \
  "not in cells placed"
set classified [tcl::mathop::+ {*}[dict values $origin]]
if {[llength $unclassified] > 0} {
  set value [format "%d unclassified, such as %s" [llength $unclassified] [join [lrange $unclassified 0 2] " "]]
} else {
  set value [format "%d in classes of %d placed" $classified $cells]
}
judge "cells by class" $value "each cell in one class" [expr {[llength $unclassified] == 0 && $classified == $cells}]

# HOLD BUFFERS BY CLASS
# The repairs name their hold buffers hold<number>. Each is counted once, by the path it
# serves: into an SRAM or a partition (through buffers and logic), from an input port or a
# partition's output (through buffers), into a scan input alone, or between registers.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc hold_source {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [[$driver getMaster] isBlock]} {
      return partition
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return other
    }
    set inst $driver
  }
  return other
}

proc hold_sinks {inst} {
  set found {}
  set todo [list $inst]
  set steps 0
  while {[llength $todo] > 0 && [incr steps] < 4000} {
    set todo [lassign $todo current]
    set output [output_iterm $current]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getBTerms]] > 0} {
      lappend found output
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} {
        lappend found macro
      } elseif {[$master isSequential]} {
        lappend found [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}]
      } else {
        lappend todo $sink
      }
    }
  }
  return [lsort -unique $found]
}

set hold_classes [dict create "into SRAMs or partitions" 0 "from input ports" 0 "from partitions" 0 "scan links" 0 \
  "register to register" 0]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set sinks [hold_sinks $inst]
  if {"macro" in $sinks} {
    set class "into SRAMs or partitions"
  } elseif {[hold_source $inst] eq "port"} {
    set class "from input ports"
  } elseif {[hold_source $inst] eq "partition"} {
    set class "from partitions"
  } elseif {$sinks eq "scan"} {
    set class "scan links"
  } else {
    set class "register to register"
  }
  dict incr hold_classes $class
}
report "hold buffers" [join [lmap {class count} $hold_classes {format "%s %d" $class $count}] ", "]

# CLOCK TREE
# A tree exists once no clock port drives registers directly (a clock gate or a partition may
# hang on the port); until then there is no skew or insertion delay to measure.
proc clock_sinks_on_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return -1
  }
  set count 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr count
    }
  }
  return $count
}

set clock_ports [lmap port {tx_clk rx_clk} {
  if {[$block findBTerm $port] eq "NULL"} continue
  set port
}]
set tree 1
foreach port $clock_ports {
  set direct [clock_sinks_on_port $port]
  if {$direct != 0} {
    set tree 0
    report "clock tree $port" "none ($direct sinks on the port)"
  }
}

if {$tree} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_wire_rc -signal -layers $wire_layers_signal
  set_wire_rc -clock -layer $wire_layer_clock
  # The layout's extracted parasitics where the flow wrote them (CORNER in the name stands
  # for the corner), else estimates from the placement.
  set spef_files [lmap corner $corners {string map [list CORNER $corner] $::env(SPEF)}]
  if {[llength [lmap file $spef_files {if {![file exists $file]} continue; set file}]] == [llength $corners]} {
    foreach corner $corners file $spef_files {
      read_spef -corner $corner $file
    }
    report "parasitics" [join $spef_files ", "]
  } else {
    estimate_parasitics -placement
    report "parasitics" "estimated from placement"
  }
  # Insertion delay and skew among the level's own registers, from the latency of each
  # register's active edge midway between early and late (the mean that the port budgets
  # count from): clock gates, SRAMs and partitions are no registers of the level; the SRAMs
  # are stated apart by their lead (planned as sram_clock_lead, at SS) and the partitions by
  # the arrival at their clock pins.
  # A pin's clock latency at one corner, midway between early and late, as the port budgets'
  # mean counts it.
  proc pin_latency {pin clock corner} {
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      return ""
    }
    return [expr {($early + $late) / 2}]
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set own [dict create]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      dict for {pin time} $pins {
        set master [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] getName]
        if {$master ni $sram_masters && $master ni $partitions} {
          dict lappend own $corner $time
        }
      }
    }
    foreach corner $corners {
      set upper [string toupper $corner]
      # A clock that reaches no register of this level (the top's rx_clk, which drives the
      # tracker alone) has no tree of the level's own to measure.
      if {![dict exists $own $corner]} {
        report "clock $name $upper" "reaches no register of this level" "nothing to measure"
        continue
      }
      set times [dict get $own $corner]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      report "clock $name $upper insertion delay" [format "%.1f to %.1f ps, mean %.1f, %d registers" \
        $low $high $mean [llength $times]]
      set spread [format "%.1f ps" [expr {$high - $low}]]
      if {$corner eq "ss"} {
        judge "clock $name SS skew among registers" $spread [format "at most %.0f ps" $skew_max] \
          [expr {$high - $low <= $skew_max}]
      } else {
        report "clock $name $upper skew among registers" $spread
      }
      # Clock pins that are no registers of the level: SRAMs (their lead on the mean) and
      # partitions (their pin's arrival).
      set leads [dict create]
      foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        set master [[$inst getMaster] getName]
        if {$master in $sram_masters} {
          set kind "SRAM lead"
        } elseif {$master in $partitions} {
          set kind "partition clock pins"
        } else {
          continue
        }
        set time [pin_latency $pin $clock $corner]
        if {$time eq ""} {
          continue
        }
        dict lappend leads $kind [expr {$kind eq "partition clock pins" ? $time : $mean - $time}]
      }
      dict for {kind values} $leads {
        set note [expr {$kind eq "SRAM lead" && [info exists sram_clock_lead] ? "planned $sram_clock_lead ps at SS" : ""}]
        report "clock $name $upper $kind" [format "%.1f to %.1f ps, %d pins" [tcl::mathfunc::min {*}$values] \
          [tcl::mathfunc::max {*}$values] [llength $values]] $note
      }
    }
  }
}

# RESULT
if {$misses == 0} {
  say "MEASURE PASS $level"
} else {
  say "MEASURE FAIL $level: $misses misses"
}
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
exit [expr {$misses == 0 ? 0 : 1}]
