source flow/setup.tcl
read_db $results/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN INPUTS
# Every scan input hangs on one tie-low net until the chains are stitched after placement.
# The net is kept out of buffering, since stitching replaces it.
set scan_enable [$block findNet scan_en]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie_low]
set scan_low [odb::dbNet_create $block scan_in_low]
[$tie findITerm L] connect $scan_low

# SWAP
# Each DFFHQNx<n> is replaced by an SDFHx<n> of the same name, nets and region; both have
# only QN, so the logic is unchanged. The twin has two more pins, so the instance is made
# anew rather than given a new master. Synchronizer first stages (scan_keep_patterns) stay
# plain flops, so that no chain ends on one.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFFHQN* $name]} {
    continue
  }
  if {[$inst isPlaced]} {
    error "scan swap expects unplaced flops, [$inst getName] is placed"
  }
  set inst_name [$inst getName]
  set keep 0
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern $inst_name]} {
      set keep 1
    }
  }
  if {$keep} {
    continue
  }
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [regsub {^DFFHQN} $name SDFH]] $inst_name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  if {$region ne "NULL"} {
    $region addInst $twin
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect $scan_low
  incr swapped
}

$scan_low setDoNotTouch 1
global_connect

# REPORT
# Every register that is left without scan is listed.
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] &&
      ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "SCAN $swapped flops swapped to their scan twins, [llength $plain] registers without scan"
foreach line $plain {
  puts "  NO SCAN $line"
}

write_db $results/scan.odb
write_def $results/scan.def
