# MACROS AND PARTITIONS
set sram_masters {fakeram_256x64}
set partitions {}

# FLOORPLAN
# The core is sized for 52.8% of the free area at the scan netlist. Placement adds port
# buffers and repairs, the tree, hold buffers and the repairs on global routes about three
# and a half points more; the routed design must stay inside 55 to 57%. The height that this
# gives (147.96 um of core) and the logic strip's 280 sites keep the die under its 11,700 um2
# goal and the top inside its outline goal.
set utilization 0.528
set core_margin 0.54                     ;# die edge to core, two rows
set channel_width 12.0                  ;# between the west and middle SRAM columns
set strip_width 15.12                   ;# logic along the east (pin) edge, 280 sites
set macro_halo {1.0 0.54}              ;# rows kept off the SRAM edges, x and y
set arb_patterns {u_arb.* u_read_queue.*} ;# rtb_bank_arb and the read queue whose ages it will count
set eco_area 300.0                      ;# um2 of whitespace kept beside them

# PINS
set pin_layers_horizontal {M4 M6}
# All signal pins lie in the upper 60 um of the 146 um east edge. At the top the tracker's
# band (108 um, centred on the die) faces the lower 48 um of each north bank and, mirrored,
# of each south bank; the zone keeps 37 um clear of it, so the channels beside the tracker
# carry only the nets that cross the band. 1,058 pins in 60 um, alternately on M4 and M6,
# take one M4 track in 2.4 and one M6 track in 1.8.
set pin_zone_height 60.0

# POWER GRID
# The bank's share of the static drop is 2.0% of 0.70 V, 14 mV. Nine SRAMs at 4 mW and about
# 6 mW of cells draw some 45 mW over 11,200 um2, 5.7 uA/um2. Fed along the M6 straps, the
# worst cells sit midway between M5 straps on the M1/M2 rails and midway between M6 straps
# on an M5 strap: at a 5.4 um M5 pitch the rails lose about 0.3 mV, and at a 10.8 um M6 pitch
# a 0.12 um M5 strap loses about 2 mV. The ir stage measured 4.0 mV (0.57%), in the dense
# middle of the strip. The M6 pitch is kept coarse because M6 carries the channel registers'
# wires over the SRAMs.
set grid_top_layer M6
set strap_pitch_m5 5.4
set strap_pitch_m6 10.8
set ir_budget 2.0

# PLACEMENT
# An input's port buffer is the smallest buffer cell, the delay cell HB1xp67 (0.058 um2
# against BUFx2's 0.073), since each drives a register or gate next to its pin. An output's
# drives the top's wire, some 100 um to the tracker's ack_ready port (an HB1xp67 there missed
# setup at the top by 101 ps), and stays a BUFx2.
set port_buffer_cell HB1xp67_ASAP7_75t_R
set port_output_buffer_cell BUFx2_ASAP7_75t_R
set routing_layers M2-M6
set abstract_open_layers {}
set wire_layers_signal {M3 M4}
set wire_layer_clock M5
set place_density 0.70

# SCAN
set scan_keep_patterns {*.stage1*}      ;# synchronizer first stages
# Two chains of the bank's flops, one clock
set scan_chains {0 tx_clk 1 tx_clk} ;# chain number and clock port
set scan_band_height 2.16               ;# rows of one pass of the chain order, 8 rows

# CLOCK TREE
# LVT buffers from a BUFx12 root, routed on M4 to M6; skew bounded to 25 ps, within the
# 30 ps that port registers may lie from the mean arrival.
set clock_routing_layers M4-M6
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25
set setup_margin 5                      ;# ps kept in hand for routing
set hold_margin 10                      ;# ps, for extraction and the flat top

# SRAM CLOCK LEAD
# Each SRAM is clocked ahead of the registers that drive its inputs, by a branch of its own
# (clock-tree stage). Hold at an SRAM input binds at FF: the register's clock-to-Q (SDFHx1,
# 33.3 ps at least, 31.6 ps with the 0.95 early derate) and the lead must cover the SRAM's
# 50 ps hold, the 10 ps hold uncertainty, the flow's 10 ps hold margin and the derates on
# the two clock paths below their common point (5% of about 60 ps each way, 6 ps):
# 50 + 10 + 10 + 6 - 31.6 = 44 ps at FF. The tree's delays at FF are 0.57 of those at SS
# (bank 129 / 227 ps), so the lead is set at SS: 44 / 0.57 = 78, taken as 80 ps. The SRAM's
# input setup (a register straight into the pin, or through one inverter) gives up the
# 80 ps from about 760; its read path gains them.
set sram_clock_lead 80
set sram_clock_buffer BUFx4_ASAP7_75t_L

# ROUTING
# Global-route capacity held back on each layer, as {layers share}. On the bank 0.25 left
# 9 gcell edges over the adjusted capacity and 0.15 one, each with free tracks.
set route_adjustments {M2-M6 0.15}
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} ;# every Vt, so each gap takes the implant of its neighbours
