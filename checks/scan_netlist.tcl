set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)

# STITCHED LEVEL
# The netlist of the level's latest database, with its scan flops counted. A chain input that
# still hangs on a tie cell, or on nothing, is not stitched.
read_db $::env(ODB)
set block [ord::get_db_block]

# A bad input for the check's own test changes the database here, in a scope of its own.
proc apply_fault {file} {
  source $file
}
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "SCAN $level: bad input $::env(FAULT)"
  apply_fault $::env(FAULT)
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [string match TIE* [[[$other getInst] getMaster] getName]]
    }
  }
  return 1
}

set flops 0
set open 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDF* [$master getName]]} {
    continue
  }
  incr flops
  if {[tied [$inst findITerm SI]]} {
    incr open
  }
}
puts "SCAN $level $flops scan flops, $open with a tied or open scan input, in $::env(ODB)"

set count [open $out_dir/$level.flops w]
puts $count $flops
close $count
if {$flops == 0 || $open == $flops} {
  puts "SCAN $level: no stitched netlist in $::env(ODB)"
  exit 1
}
# Fill, decap and taps have no function and no model.
set physical [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  if {[llength [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm}]] > 0} continue
  $master getName
}]]
write_verilog -remove_cells $physical $out_dir/$level.v
