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

# ONE REGISTER CLOCKED LATE
# The clock pin of one write-data register is fed through eight buffers in series, some
# 100 ps at SS, which takes the skew among the registers past 40 ps.
set register [$block findInst {write_data_q\[0\]$_DFF_P_}]
if {$register eq "NULL"} {
  error "bad input: no register write_data_q\[0\]"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
lassign [$register getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master late_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_$index]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "bad input: write_data_q\[0\] clocked through 8 more buffers"
