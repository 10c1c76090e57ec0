source flow/setup.tcl
read_db $results/$::env(VIEW_STAGE).odb

# ABSTRACT
# Every layer that the partition uses is blocked over its outline, so the top routes over it
# on M7 alone. The real shapes are kept within 2 um of the edge: a block that covers its own
# pins leaves the router's edge cells there without any horizontal track.
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers -edge_detail 2.0 $results/views/$level.lef

# OPEN LAYERS
# A level that leaves a layer to the top (abstract_open_layers) keeps only its supply pins
# there, so its blockage of that layer is taken out of the abstract.
set lef_in [open $results/views/$level.lef]
set lines [split [read $lef_in] \n]
close $lef_in
set lef_out [open $results/views/$level.lef w]
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer in $abstract_open_layers}]
  }
  if {!($in_obs && $skip)} {
    puts $lef_out $line
  }
}
close $lef_out

# NETLIST
write_verilog $results/views/$level.v
