source flow/setup.tcl
read_db $results/pins.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, straps on M5 (vertical) and M6 (horizontal); a partition's supply
# pins are its M6 straps. Pitches are set per level from the drop budget, in settings.tcl.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TOP STRAPS
# The top's M7 straps cover the whole die and are its supply pins. The via arrays between M6
# and M7 get a cut pitch of 0.34 by 0.08 um, since the default arrays break V6 spacing.
if {$grid_top_layer eq "M7"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $strap_pitch_m7 -offset 1.0 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SRAM RAILS
# The SRAMs' rails run east to west on M4 and are joined by the M5 straps that cross them.
foreach ram $sram_masters {
  define_pdn_grid -name $ram -macro -cells $ram -voltage_domains CORE -halo [concat $macro_halo $macro_halo]
  add_pdn_connect -grid $ram -layers {M4 M5}
}

# PARTITIONS
# Each partition's supply pins are its M6 straps, joined from the top's M7 straps.
foreach partition $partitions {
  define_pdn_grid -name $partition -macro -cells $partition -voltage_domains CORE
  add_pdn_connect -grid $partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# The core grid's M5 and M6 straps stay off the partitions, which have their own straps on
# those layers: over the tracker, whose M6 is left to the top's signal wires, the core grid's
# M6 straps and the partition grid each put V6 arrays on the same crossings with M7, which
# broke V6 spacing at 1,240 places. Blockages over each partition keep the core grid's
# straps out while the grid is built, and are taken away after it. They reach past the
# partition by the halo across each layer's straps only (x for the vertical M5, y for the
# horizontal M6): a strap then runs neither along a partition's edge nor over the mouths of
# its pins, and the M5 straps still reach the rails of the last row beside it.
set grid_blockages {}
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  set box [$inst getBBox]
  lappend grid_blockages [odb::dbObstruction_create $block [$tech findLayer M5] \
    [expr {[$box xMin] - $halo_x}] [$box yMin] [expr {[$box xMax] + $halo_x}] [$box yMax]]
  lappend grid_blockages [odb::dbObstruction_create $block [$tech findLayer M6] \
    [$box xMin] [expr {[$box yMin] - $halo_y}] [$box xMax] [expr {[$box yMax] + $halo_y}]]
}

pdngen

foreach blockage $grid_blockages {
  odb::dbObstruction_destroy $blockage
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/pdn.odb
write_def $results/pdn.def
