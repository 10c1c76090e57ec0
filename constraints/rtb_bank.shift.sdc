# CLOCKS
set period 5000
create_clock -name tx_clk -period $period [get_ports tx_clk]
set_clock_uncertainty -setup 27 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
# Each input is driven by a BUFx4 at the top's register next to the bank, and
# each output sees about 20 um of wire and a register pin (4 fF). Timing views
# of the bank are written with no_port_drivers set, since a driving cell would
# count into every arc of the view.
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# The bank keeps 25% of the period from its port registers to a port; the top
# takes the other 75%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tx_clk]
set inputs [get_ports {rst_n wr_valid wr_row* wr_data* wr_inj* rd_valid rd_row* rs_pull}]
set scan_inputs [get_ports {scan_in*}]
set outside_time [expr {0.75 * $period}]
# The least input delay is the top's launch, as in functional mode.
set top_launch_min 40
set scan_launch_min 20
set_input_delay {*}$outside -max $outside_time [concat $inputs $scan_inputs]
set_input_delay {*}$outside -min $top_launch_min $inputs
set_input_delay {*}$outside -min $scan_launch_min $scan_inputs
# The write's valid takes the functional mode's budget.
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports wr_valid]
set_output_delay {*}$outside -max $outside_time [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
