source flow/setup.tcl
read_db $results/grt.odb
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]
set start [clock seconds]
set_flow_wires

# DETAILED ROUTE
# The thread count is fixed (THREADS), so that a run repeats.
set bottom_layer [lindex [split $routing_layers -] 0]
set top_layer [lindex [split $routing_layers -] 1]
proc route_violations {file} {
  set report [open $file]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $count
}
# A level may bound each call's wall time (route_time_limit, seconds); the router then stops
# with its violations left.
set time_limit [expr {[info exists route_time_limit] ? [list -droute_time_limit $route_time_limit] : {}}]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/route_drc.rpt -verbose 1 {*}$time_limit
puts "TIME detailed route [expr {[clock seconds] - $start}] s"

# A call that ends with violations leaves its wires, and a further call goes on from them,
# which closed the last few knots beside the SRAM pins.
# Under a time limit each further call has the same bound: on the top the first call stopped
# at 2,963 violations and the two further calls came down to 28 to 73 on signal nets.
for {set call 2} {$call <= 3 && [route_violations $results/route_drc.rpt] > 0} {incr call} {
  puts "ROUTE call $call, from [route_violations $results/route_drc.rpt] violations"
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/route_drc.rpt -verbose 1 {*}$time_limit
}
puts "TIME detailed route [expr {[clock seconds] - $start}] s"

# CHECKS
puts "ROUTE [route_violations $results/route_drc.rpt] violations left by the router"
puts "ANTENNA [check_antennas] violations after detailed routing"

write_db $results/route.odb
write_def $results/route.def
