# CLOCKS
set tx_period 5000
set rx_period 5000
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 27 [get_clocks {tx_clk rx_clk}]
set_clock_uncertainty -hold 10 [get_clocks {tx_clk rx_clk}]

# MODE
# Shift mode holds scan shift on.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test mode on.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# DRIVERS AND LOADS
# Each input is driven by a BUFx4 at the top's register or pin buffer next to
# the tracker, and each output sees about 20 um of wire and a register pin
# (4 fF). Timing views of the tracker are written with no_port_drivers set,
# since a driving cell would count into every arc of the view.
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# The tracker keeps 25% of the period between a port and its register; the top
# takes the other 75%.
source /opt/signoff/sdc.tcl
set outside_tx [at_mean_arrival tx_clk]
set outside_rx [at_mean_arrival rx_clk]

# Top interface, tx_clk
set tx_inputs [get_ports {rst_n al_take md_* sn_* rp_take rpd_* cf_*}]
set tx_scan_inputs [get_ports {scan_in[0]}]
set tx_outputs [get_ports {sweep_done al_valid al_slot* al_gen* rp_valid rp_slot* rp_gen* rp_len* rp_seq* rp_dest* ev_* scan_out[0]}]
# The least input delay is the top's launch, as in functional mode.
set top_launch_min 45
set scan_launch_min 20
set_input_delay {*}$outside_tx -max [expr {0.75 * $tx_period}] [concat $tx_inputs $tx_scan_inputs]
set_input_delay {*}$outside_tx -min $top_launch_min $tx_inputs
set_input_delay {*}$outside_tx -min $scan_launch_min $tx_scan_inputs
set_output_delay {*}$outside_tx -max [expr {0.75 * $tx_period}] $tx_outputs
set_output_delay {*}$outside_tx -min 0 $tx_outputs

# Acknowledgments, rx_clk
set rx_inputs [get_ports {ack_valid* ack_slot* ack_gen* scan_in[1]}]
set rx_outputs [get_ports {ack_ready scan_out[1]}]
set_input_delay {*}$outside_rx -max [expr {0.75 * $rx_period}] $rx_inputs
# The acknowledgments' least delay is that of functional mode.
set rx_launch_min 0
set_input_delay {*}$outside_rx -min $rx_launch_min $rx_inputs
set_output_delay {*}$outside_rx -max [expr {0.75 * $rx_period}] $rx_outputs
set_output_delay {*}$outside_rx -min 0 $rx_outputs

# RESET
# rx_rst_n comes straight from its pin, is asserted asynchronously and is
# released by the tracker's reset synchronizer, so its path is bounded to one
# tx_clk period instead of being timed to a clock.
set_max_delay -ignore_clock_latency $tx_period -from [get_ports rx_rst_n]
# The raw rx reset has no hold check, as above.
set_false_path -hold -from [get_ports rx_rst_n]

# CLOCK CROSSING
# tx_clk and rx_clk are asynchronous. Every path between them runs inside the
# acknowledgment FIFO, from a register of one clock to a synchronizer's first
# stage or to the read registers of the FIFO words. Each is bounded to 909 ps,
# the functional tx_clk period, with no hold check.
set crossing_bound 909
set rx_sources [get_cells {u_ack_cdc.write_gray* u_ack_cdc.rx_request* u_ack_cdc.rx_cleared*}]
set tx_first_stages [get_cells {u_ack_cdc.u_write_sync.stage1* u_ack_cdc.u_request_sync.stage1* u_ack_cdc.u_cleared_sync.stage1*}]
set tx_sources [get_cells {u_ack_cdc.read_gray* u_ack_cdc.tx_down*}]
set rx_first_stages [get_cells {u_ack_cdc.u_read_sync.stage1* u_ack_cdc.u_tx_down_sync.stage1*}]
set fifo_words [get_cells {u_ack_cdc.entry_valid* u_ack_cdc.entry_slot* u_ack_cdc.entry_gen*}]
set fifo_reads [get_cells {u_ack_cdc.cross_valid* u_ack_cdc.cross_slot* u_ack_cdc.cross_gen*}]

# Write pointer (Gray) and rx reset handshake into tx_clk synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from $rx_sources -to $tx_first_stages
# Synchronizer inputs have no hold check, as above.
set_false_path -hold -from $rx_sources -to $tx_first_stages

# Read pointer (Gray) and tx reset handshake into rx_clk synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from $tx_sources -to $rx_first_stages
# Synchronizer inputs have no hold check, as above.
set_false_path -hold -from $tx_sources -to $rx_first_stages

# A FIFO word counts on tx_clk only once the synchronized write pointer shows
# it, two tx_clk cycles or more after it was written.
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_words -to $fifo_reads
# FIFO words have no hold check, as above.
set_false_path -hold -from $fifo_words -to $fifo_reads

