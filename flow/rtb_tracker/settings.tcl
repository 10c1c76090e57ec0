# MACROS AND PARTITIONS
set sram_masters {fakeram_256x64 fakeram7_64x256}
set partitions {}

# FLOORPLAN
# The core's width is the side of a square at 56% of the free area at the scan netlist, as
# in the first floorplan, since the top's width (and its outline goal) follows it; its
# height is sized for 55%, so that the routed design, with the tree, hold buffers and
# repairs (about three points over the placement's), stays inside 55 to 57%.
set width_utilization 0.56
set utilization 0.55
set core_margin 0.54                     ;# die edge to core, two rows
set macro_halo {1.0 0.54}              ;# rows kept off the SRAM edges, x and y

# PINS
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}

# POWER GRID
# The tracker's share of the static drop is 2.0% of 0.70 V, 14 mV. Its two SRAMs at 4 mW and
# about 15 mW of cells draw some 26 mW over 11,700 um2, about half the bank's density, so the
# bank's pitches (5.4 um on M5, 10.8 um on M6) serve and leave most of M6 to the top. The ir
# stage measured 4.4 to 4.8 mV (0.62% to 0.69%), beside the wheel SRAM.
set grid_top_layer M6
set strap_pitch_m5 5.4
set strap_pitch_m6 10.8
set ir_budget 2.0

# SCAN
set scan_keep_patterns {*.stage1*}      ;# synchronizer first stages
# Chain 0 shifts on tx_clk and chain 1 on rx_clk
set scan_chains {0 tx_clk 1 rx_clk} ;# chain number and clock port
set scan_band_height 2.16               ;# rows of one pass of the chain order, 8 rows

# PLACEMENT
# An input's port buffer is the smallest buffer cell, the delay cell HB1xp67 (0.058 um2
# against BUFx2's 0.073), since each drives a register or gate next to its pin. An output's
# drives the top's wire, some 100 um to the tracker's ack_ready port (an HB1xp67 there missed
# setup at the top by 101 ps), and stays a BUFx2.
set port_buffer_cell HB1xp67_ASAP7_75t_R
set port_output_buffer_cell BUFx2_ASAP7_75t_R

# The tracker routes on M2 to M5 and leaves M6 above it, but for its supply straps, to the
# top: the top has no other horizontal layer across the tracker's band, which every bank
# pin beside the band and every net between the two bank columns there needs.
set routing_layers M2-M5
set abstract_open_layers {M6}
set wire_layers_signal {M3 M4}
set wire_layer_clock M5
set place_density 0.70

# CLOCK TREE
# LVT buffers from a BUFx12 root, routed on M4 to M5; skew bounded to 25 ps, within the
# 30 ps that port registers may lie from the mean arrival.
set clock_routing_layers M4-M5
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
set route_adjustments {M2-M5 0.15}
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} ;# every Vt, so each gap takes the implant of its neighbours
