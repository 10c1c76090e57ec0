# EDGES
# The acknowledgment port and its clock and reset face the east pins of the top; the buses
# to the ingress logic leave north and those to replay and egress leave south. The clock
# enters at the middle of the north edge, below the top's trunk.
set east_ports {ack_valid* ack_slot* ack_gen* ack_ready rx_clk rx_rst_n}
set north_ports {rst_n scan_en scan_mode scan_in* sweep_done al_valid al_slot* al_gen* al_take md_* cf_*}
set south_ports {sn_* rp_* rpd_* ev_* scan_out*}

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set clock_x [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name tx_clk -layer M5 -location "$clock_x $die_height" -force_to_die_boundary

# The wheel and the metadata SRAM fill the west 34 um of the north edge, so the north pins
# keep to the part of the edge above the logic.
set wheel [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set inst
}] 0]
set logic_x0 [expr {[[$wheel getBBox] xMax] / double($dbu) + 1.0}]
set_io_pin_constraint -pin_names [lmap port [get_ports $north_ports] {get_full_name $port}] \
  -region [format "top:%.3f-%.3f" $logic_x0 [expr {$die_width - 1.0}]]
set_io_pin_constraint -pin_names [lmap port [get_ports $south_ports] {get_full_name $port}] \
  -region [format "bottom:%.3f-%.3f" 1.0 [expr {$die_width - 1.0}]]
set_io_pin_constraint -pin_names [lmap port [get_ports $east_ports] {get_full_name $port}] \
  -region [format "right:%.3f-%.3f" [expr {$die_height * 0.25}] [expr {$die_height * 0.75}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1.0
