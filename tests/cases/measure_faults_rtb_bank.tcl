set db [ord::get_db]
set block [ord::get_db_block]

# HALF THE LOGIC ON SLVT
# Every other RVT cell takes its SLVT twin, which puts the share near 50%.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_R $name] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set twin [$db findMaster [regsub {_R$} $name _SL]]
  if {$twin eq "NULL" || [incr seen] % 2} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts "bad input: $swapped cells on SLVT"

# FOUR HUNDRED MORE FLOPS
# About 120 um2 of cells more, which takes utilization past 59%.
set flop [$db findMaster SDFHx1_ASAP7_75t_R]
for {set index 0} {$index < 400} {incr index} {
  odb::dbInst_create $block $flop extra_flop_$index
}
