source flow/setup.tcl
read_db $results/patch.odb
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]
set start [clock seconds]
set_flow_wires

# DETAILED ROUTE OF THE CHANGED NETS
# The patch stage left the changed nets with global routes and no wires, and every other
# net with its wires, which the router keeps where it can.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO $unrouted nets to route"
set bottom_layer [lindex [split $routing_layers -] 0]
set top_layer [lindex [split $routing_layers -] 1]
proc route_violations {file} {
  set report [open $file]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $count
}
set time_limit [expr {[info exists route_time_limit] ? [list -droute_time_limit $route_time_limit] : {}}]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/route_drc.rpt -verbose 1 {*}$time_limit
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
