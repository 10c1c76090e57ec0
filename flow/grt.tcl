source flow/setup.tcl
read_db $results/cts.odb
set_repair_tradeoff
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]
set start [clock seconds]
set_flow_wires
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# LAYER ADJUSTMENTS
# Capacity held back per layer, from the congestion map of the placement's probe route.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
global_route -allow_congestion -verbose -congestion_report_file $results/grt_congestion.rpt
puts "TIME global route [expr {[clock seconds] - $start}] s"

# REPAIR ON GLOBAL ROUTES
# Wires now follow their routes, so setup and hold are repaired once more and the routes
# of the changed nets are updated. A level may ask for a lighter repair (grt_repair in its
# settings): "setup" leaves slew and load alone.
set grt_repair_kind [expr {[info exists grt_repair] ? $grt_repair : "full"}]
if {$grt_repair_kind in {full setup}} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {$grt_repair_kind eq "full"} {
    repair_design
  }
  repair_timing -setup -setup_margin $setup_margin
  # Hold is repaired here only where it fails outright; the margin is the clock-tree
  # stage's. In the bank, a repair to the full 10 ps margin here took 547 buffers at 97
  # endpoints and left 6.2 ps of hold slack once extracted; without it the worst hold read
  # 2.1 ps on global routes and 5.9 ps once extracted. A margin of 0 still pads every
  # endpoint that the repair finds narrow (RSZ-9495: 497 buffers in the bank), so the
  # margin is just under 0.
  repair_timing -hold -hold_margin -0.1 -max_buffer_percent 50
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $results/grt_congestion.rpt
  check_placement
  global_connect
  puts "TIME repair on global routes [expr {[clock seconds] - $start}] s"
}

# ANTENNAS
# ASAP7's technology has no antenna rules, so the check must find nothing.
set antennas [check_antennas]
puts "ANTENNA $antennas violations on global routes"

# REPORT
estimate_parasitics -global_routing
source flow/report.tcl
report_wire_length -summary -global_route

write_db $results/grt.odb
write_def $results/grt.def
