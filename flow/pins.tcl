source flow/setup.tcl
read_db $results/floorplan.odb
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PIN PLAN
source flow/$level/pins.tcl

# REPORT
set die [$block getDieArea]
set sides [dict create north 0 south 0 east 0 west 0]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set side [expr {[$box xMax] >= [$die xMax] ? "east" : [$box xMin] <= [$die xMin] ? "west" :
                  [$box yMax] >= [$die yMax] ? "north" : "south"}]
  dict incr sides $side
}
puts "PINS by edge: $sides"

write_db $results/pins.odb
write_def $results/pins.def
