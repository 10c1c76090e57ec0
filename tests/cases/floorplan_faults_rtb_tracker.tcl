set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# WHEEL TURNED BACK
# Its pins then face the west edge of the die.
set wheel [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set inst
}] 0]
set wheel_box [$wheel getBBox]
set wheel_x [$wheel_box xMin]
set wheel_y [$wheel_box yMin]
set wheel_x1 [$wheel_box xMax]
$wheel setPlacementStatus PLACED
$wheel setOrient R0
$wheel setLocation $wheel_x $wheel_y
$wheel setPlacementStatus FIRM

# CELL IN THE HALO
set moved [lindex [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set inst
}] 0]
$moved setLocation [expr {$wheel_x1 + round(0.216 * $dbu)}] [expr {$wheel_y + round(2.7 * $dbu)}]

# PORT ON THE NORTH EDGE
set port [$block findBTerm ack_ready]
foreach bpin [$port getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $port]
set x [expr {[$die xMax] / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
$bpin setPlacementStatus PLACED

# WIRE ON M7
set power [$block findNet VDD]
set swire [odb::dbSWire_create $power ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] [$die xMin] [$die yMin] [expr {[$die xMin] + 200}] [$die yMax] STRIPE

# PLAIN FLOP
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] fault_plain_flop]
$plain setLocation [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]
$plain setPlacementStatus PLACED

# CELLS ADDED
# About 175 um2 of buffers lift the utilization over its range.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 4000} {incr index} {
  set added [odb::dbInst_create $block $buffer fault_buffer_$index]
  $added setLocation [expr {[$die xMax] / 2}] [expr {[$die yMax] / 4}]
  $added setPlacementStatus PLACED
}

# CHAIN ACROSS THE CLOCKS
# One rx_clk flop takes its scan input from a tx_clk flop.
proc fault_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set next [[$driver findITerm $pin] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [fault_clock $inst]
  if {![dict exists $flops $clock]} {
    dict set flops $clock $inst
  }
  if {[dict exists $flops tx_clk] && [dict exists $flops rx_clk]} break
}
set rx_flop [dict get $flops rx_clk]
set tx_flop [dict get $flops tx_clk]
[$rx_flop findITerm SI] disconnect
[$rx_flop findITerm SI] connect [[$tx_flop findITerm QN] getNet]
puts "fault: [$rx_flop getName] takes its scan input from [$tx_flop getName]"
