# CLOCKS
set period 909
create_clock -name tx_clk -period $period [get_ports tx_clk]
set_clock_uncertainty -setup 27 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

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
# The least input delay is the top's launch. A register next to the partition gives at
# least 20 ps (SDFHx1 clock-to-Q at FF 31.6 ps with the 0.95 early derate, less 11.6 ps
# for the top's register spread about its mean and its balance to the partition's
# registers at FF), which the scan inputs keep. The functional inputs come from the
# write queue's registers through the top's wires and repeaters: in the flat design of
# release 1.2 they reach the pins at least 45.5 ps after the mean arrival of the bank's
# registers at FF, 42.5 ps after the register that this budget counts from (the write data
# of u_bank2; make port-launch, runs/clock_hold.rst). They take 40 ps, which leaves the
# bank's write data registers without hold buffers. The bank's views carry the hold that
# this leaves at each pin, so the top's timing holds the budget.
set top_launch_min 40
set scan_launch_min 20
set_input_delay {*}$outside -max $outside_time [concat $inputs $scan_inputs]
set_input_delay {*}$outside -min $top_launch_min $inputs
set_input_delay {*}$outside -min $scan_launch_min $scan_inputs
# The write's valid also opens the clock gate of the write input registers, whose enable
# must arrive ahead of the gate's clock, about 120 ps before the registers' mean arrival.
# The top drives wr_valid from a register of its write queue, so it takes 55% of the period
# for it and leaves the bank 45%.
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports wr_valid]
set_output_delay {*}$outside -max $outside_time [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
