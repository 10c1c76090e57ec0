# CLOCKS
set tx_period 909
set rx_period 1000
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 27 [get_clocks {tx_clk rx_clk}]
set_clock_uncertainty -hold 10 [get_clocks {tx_clk rx_clk}]

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode leaves the test mode off.
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Each input is driven by a BUFx4 outside the die, and each output sees about
# 50 um of wire and a register pin (10 fF). Timing views are written with
# no_port_drivers set, since a driving cell would count into every arc.
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside_tx [at_mean_arrival tx_clk]
set outside_rx [at_mean_arrival rx_clk]

# Ingress, north edge
set ingress [get_ports {in_valid in_data* in_last in_cfg in_len* in_seq* in_dest*}]
set_input_delay {*}$outside_tx -max 320 $ingress
set_input_delay {*}$outside_tx -min 0 $ingress
set_output_delay {*}$outside_tx -max 320 [get_ports in_ready]
set_output_delay {*}$outside_tx -min 0 [get_ports in_ready]

# Egress link bus and events, south edge
set egress [get_ports {out_valid out_data* out_last out_slot* out_gen* out_replay out_err out_len* out_seq* out_dest* evt_*}]
set_input_delay {*}$outside_tx -max 450 [get_ports out_ready]
set_input_delay {*}$outside_tx -min 0 [get_ports out_ready]
set_output_delay {*}$outside_tx -max 450 $egress
set_output_delay {*}$outside_tx -min 0 $egress

# Acknowledgments, east edge
set acks [get_ports {ack_valid* ack_slot* ack_gen*}]
set_input_delay {*}$outside_rx -max 500 $acks
set_input_delay {*}$outside_rx -min 0 $acks
set_output_delay {*}$outside_rx -max 500 [get_ports ack_ready]
set_output_delay {*}$outside_rx -min 0 [get_ports ack_ready]

# Scan chains take half the period outside; chain 9 shifts on rx_clk.
set scan_tx_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[10] scan_in[11]}]
set scan_tx_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[10] scan_out[11]}]
set_input_delay {*}$outside_tx -max [expr {0.5 * $tx_period}] $scan_tx_in
set_input_delay {*}$outside_tx -min 0 $scan_tx_in
set_output_delay {*}$outside_tx -max [expr {0.5 * $tx_period}] $scan_tx_out
set_output_delay {*}$outside_tx -min 0 $scan_tx_out
set_input_delay {*}$outside_rx -max [expr {0.5 * $rx_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$outside_rx -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$outside_rx -max [expr {0.5 * $rx_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$outside_rx -min 0 [get_ports {scan_out[9]}]

# RESETS
# Both reset pins are asserted asynchronously and released through reset
# synchronizers (tx_rst_n in the top, rx_rst_n in the tracker), so their paths
# are bounded to one tx_clk period instead of being timed to a clock.
set_max_delay -ignore_clock_latency $tx_period -from [get_ports {tx_rst_n rx_rst_n}]
# The reset pins have no hold check, as above.
set_false_path -hold -from [get_ports {tx_rst_n rx_rst_n}]
