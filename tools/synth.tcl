# ARGUMENTS
lassign $argv level out_dir sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# LIBRARIES
# Standard cells come first, since the first file sets the units (ps, fF).
# The SRAM views are typical only and come last.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# CELLS
# Scan flops replace the flops after the floorplan, so every flop must have a
# scan twin: DFFHQx4 and DFFLQx4 have none. DFFASRHQNx1 stays for the reset
# synchronizers alone. Clock gates come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}
set_clock_gating -off

# REGISTERS
# Every register of the RTL keeps its name and polarity, for the register-by-register
# comparison with the RTL after layout.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The top is built with its partitions as black boxes, which are laid out apart.
set boxes {}
if {$level eq "calne_rtb"} {
  set boxes {rtb_bank rtb_tracker}
}
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
# The top keeps each response merge as a module of its own, so that the OR of the two north
# banks' responses stays a gate of its own that the layout can place north of the tracker:
# flattened, the four banks' responses met in one OR4 a bit, and both north or both south
# banks' responses crossed the tracker's band to reach it.
set netlist_options {}
if {$level eq "calne_rtb"} {
  set_keep_hierarchy rtb_response_merge
  set netlist_options {-flat -paths}
}
read_rtl -top $level {*}$box_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are taken as ideal here: no tree depth is added to inputs or taken
# from outputs.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages

# OUTPUTS
write_netlist {*}$netlist_options $out_dir/$level.v
file copy -force $sdc $out_dir/$level.sdc
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
write_register_record $out_dir/registers.tsv

# COUNTS
# Logic cells leave out buffers and ties, as the size check counts them.
set counts [dict create cells 0 logic_cells 0 slvt_cells 0 flops 0 macros 0 boxes 0]
set other_flops {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $boxes} {
    dict incr counts boxes
    continue
  }
  if {[string match fakeram* $master]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  if {![string match BUF* $master] && ![string match TIE* $master]} {
    dict incr counts logic_cells
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts slvt_cells
  }
  if {[string match DFF* $master] || [string match ASYNC_DFF* $master]} {
    dict incr counts flops
    if {![string match DFFHQN* $master]} {
      lappend other_flops "[get_full_name $cell] $master"
    }
  }
}
set cells [dict get $counts cells]
set share [expr {$cells ? 100.0 * [dict get $counts slvt_cells] / $cells : 0.0}]
set counts_file [open $out_dir/counts.txt w]
dict for {name value} $counts {
  puts $counts_file "$name $value"
}
puts $counts_file [format "slvt_percent %.1f" $share]
foreach line $other_flops {
  puts $counts_file "flop_without_scan_twin $line"
}
close $counts_file
