set block [ord::get_db_block]

# A SETUP REPAIR BUFFER RENAMED
# Under a name that no stage of the flow gives, it fits no class, and the setup repair
# buffers fall one short of the measurement.
set names [lsort -dictionary [lmap inst [$block getInsts] {
  if {![regexp {^rebuffer[0-9]+$} [$inst getName]]} continue
  $inst getName
}]]
[$block findInst [lindex $names 0]] rename stray_buffer
puts "bad input: [lindex $names 0] renamed stray_buffer"

# A HOLD BUFFER WITH NOTHING ON ITS INPUT
# It has no root, and the hold buffers are one more than the measurement.
odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold999999
puts "bad input: hold999999, a buffer with no nets"
