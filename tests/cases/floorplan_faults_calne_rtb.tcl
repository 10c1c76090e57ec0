set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TRACKER ONE MICRON WEST
# The channel to the east banks then grows to about 12.6 um.
set tracker [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtb_tracker"} continue
  set inst
}] 0]
set box [$tracker getBBox]
$tracker setPlacementStatus PLACED
$tracker setLocation [expr {[$box xMin] - $dbu}] [$box yMin]
$tracker setPlacementStatus FIRM
