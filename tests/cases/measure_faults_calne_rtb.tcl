set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# NORTH-EAST BANK TWO MICRONS EAST
# The channel between it and the tracker then grows to about 13.6 um.
set bank [$block findInst u_bank2]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[$box xMin] + 2 * $dbu}] [$box yMin]
$bank setPlacementStatus FIRM
