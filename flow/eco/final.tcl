source flow/setup.tcl
read_db $results/fill.odb
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]
set_flow_wires

# PARASITICS OF THE ROUTED LAYOUT
read_spef $results/fill.spef

# CHANGES AGAINST THE BASE
# Every instance of the base's final DEF is looked up by name: gone, of another master, or
# at another place or turn. Fillers are counted apart, since the fill stage puts them back
# around the new cells.
set handle [open $::env(BASE_DEF)]
set text [read $handle]
close $handle
set components [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
array set base_cells {}
foreach {-> name master status x y orient} [regexp -all -inline -- \
    {-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $components] {
  set base_cells($name) [list $master $x $y $orient]
}
set added {}
set moved {}
set removed {}
foreach group {cells fillers} {
  foreach kind {added moved resized removed} {
    set change($group,$kind) 0
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set group [expr {[string match FILLER* $master] ? "fillers" : "cells"}]
  lassign [$inst getLocation] x y
  if {![info exists base_cells($name)]} {
    incr change($group,added)
    if {$group eq "cells"} {
      lappend added $name
    }
    continue
  }
  lassign $base_cells($name) base_master base_x base_y base_orient
  unset base_cells($name)
  set orient [dict get {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE} [$inst getOrient]]
  if {$x != $base_x || $y != $base_y || $orient ne $base_orient} {
    incr change($group,moved)
    lappend moved $name
  }
  if {$master ne $base_master} {
    incr change($group,resized)
  }
}
foreach name [array names base_cells] {
  set group [expr {[string match FILLER* [lindex $base_cells($name) 0]] ? "fillers" : "cells"}]
  incr change($group,removed)
  if {$group eq "cells"} {
    lappend removed $name
  }
}
foreach group {cells fillers} {
  puts [format "ECO %s: %d added, %d moved, %d resized, %d removed" $group $change($group,added) \
    $change($group,moved) $change($group,resized) $change($group,removed)]
}
puts "ECO cells added or moved: [expr {$change(cells,added) + $change(cells,moved)}]"
set record [open $results/eco_changes.txt w]
foreach {kind names} [list added $added moved $moved removed $removed] {
  foreach name [lsort $names] {
    puts $record "$kind $name"
  }
}
close $record

# TIMING ON EXTRACTED WIRES
# The paths through the added cells, then every path of the level.
set pins {}
foreach name $added {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach {check delay} {setup max hold min} {
  if {[llength $pins] == 0} {
    break
  }
  set paths [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    puts [format "ECO new paths %s WNS %.1f ps at %s" $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
source flow/report.tcl

write_db $results/final.odb
write_def $results/final.def
