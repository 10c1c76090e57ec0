set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# NORTH-EAST BANK TWO MICRONS EAST
# The channel between it and the tracker then grows to about 13.6 um.
set bank [$block findInst u_bank2]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[$box xMin] + 2 * $dbu}] [$box yMin]
$bank setPlacementStatus FIRM

# ONE CELL OF NO CLASS
# A buffer under a name that no stage of the flow gives.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
odb::dbInst_create $block $buffer_master stray_buffer
