# MACROS AND PARTITIONS
set sram_masters {}
set partitions {rtb_bank rtb_tracker}

# FLOORPLAN
set channel_width 11.61                 ;# between partitions, 43 rows; under 12 um once placed on track
set core_margin 2.16                    ;# die edge to core, eight rows
set macro_halo {1.0 0.54}              ;# rows kept off the partition edges, x and y

# PINS
set north_ports {in_* tx_rst_n scan_en scan_mode scan_in*}
set south_ports {out_* evt_* scan_out*}
set east_ports {ack_* rx_clk rx_rst_n}
set pin_layers_horizontal {M4 M6}
# North and south pins stay on M5: the M7 supply straps run to the die's edge, and M7 pins
# beside them had no access point for the router.
set pin_layers_vertical {M5}

# POWER GRID
# The top's share of the static drop is 1.0% of 0.70 V, 7 mV, from its M7 straps to its cells
# and to the partitions' M6 pins. The partitions' M6 straps carry about 60 uA per um between
# two M7 straps; at a 10.8 um M7 pitch a 0.288 um M6 strap loses about 1 mV midway, and the
# straps take a tenth of M7, the top's only layer over the banks. The replay buffer packs the
# south spine densely, and the drop there moved with each placement: with M5 and M6 straps
# every 5.4 and 10.8 um it reached 6.8 mV (0.98%), every 2.7 and 10.8 um 3.5 to 8.0 mV, every
# 5.4 and 5.4 um 5.1 mV, and every 2.7 and 5.4 um 2.6 mV (0.38%). The spine's straps are
# therefore twice as dense as the partitions'.
set grid_top_layer M7
set strap_pitch_m5 2.7
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set ir_budget 1.0

# SCAN
set scan_keep_patterns {*.stage1*}      ;# synchronizer first stages
# Chains of the top's flops alone; chains 0 to 9 pass through the partitions
set scan_chains {10 tx_clk 11 tx_clk} ;# chain number and clock port
# Alone, chains 10 and 11 held all 24,403 of the top's flops, 12,202 each and twice the
# tracker's chain 8 (6,078), which is the longest chain fixed inside a partition. Each bank
# chain therefore starts with a run of the top's flops nearest its bank's scan input pins,
# taken from the bank's own side of the tracker's band (see the stitch stage). The south
# banks' runs take all 8,867 flops south of the band (the replay buffer and the egress),
# 2,216 or 2,217 a chain, which with 2,614 or 2,615 bank flops makes 4,831 or 4,832 (4,834
# with the ECO bank's chain 1). The north banks' runs take 1,718 a chain of the 15,536 north
# of the band (the ingress and the steering with its write queue), and chains 10 and 11 the
# other 8,664, so that those six chains hold 4,332 or 4,333 each and chain 8 stays the
# longest. Chain 9 shifts on rx_clk, and none of the top's flops does.
set scan_feed_chains {
  0 tx_clk 1718  1 tx_clk 1718
  2 tx_clk 2217  3 tx_clk 2217
  4 tx_clk 1718  5 tx_clk 1718
  6 tx_clk 2217  7 tx_clk 2216
}                                       ;# chain number, clock port and the top's flops
set scan_band_height 2.16               ;# rows of one pass of the chain order, 8 rows

# PLACEMENT
set routing_layers M2-M7
set abstract_open_layers {}
set wire_layers_signal {M4 M5}
set wire_layer_clock M5
set place_density 0.60
# Global placement keeps none of the buffers that its own repair adds on the way: in release
# 1.2 it kept 7,467 at the top (378 um2) for slew, load and fanout, 1,299 of them on scan_en
# (runs/layout_cells.rst). Without them the top placed 54,688 cells against 57,889, met setup
# by 20.1 ps against 4.3 after the last stage, and kept 16,509 cells beyond synthesis against
# 19,009 (runs/area_power.rst). In the partitions the later repairs added as much as they
# saved, so they keep the placer's default.
set place_keep_resize 0
# The top's repairs take no HB delay cell. Its hold repair padded the acknowledgment inputs,
# on long nets to the tracker's pins, with them: an HB2xp67 there took 115 ps at FF and 230 ps
# at SS, where flat timing then missed setup behind it by 66.8 ps (runs/area_power.rst).
set repair_dont_use {HB*_ASAP7*}
# The top's channels keep about 12,000 um2 free, as much as its cells take, so its repairs may
# trade more area for slack than the tool's default.
set repair_area_per_period 20
# The top's pins lie up to 100 um from the logic behind them (the acknowledgment port from the
# tracker), so each port buffer is moved to its pin after global placement and the wire
# behind it is repaired like any other.
set port_buffers_at_pins 1
# Each output drives 10 fF outside the die through its port buffer, which the repairs keep as
# it is: a BUFx2 took 106 ps there, and ack_ready missed its 500 ps budget by 2.7 ps at SS in
# sign-off.
set port_buffer_cell BUFx4_ASAP7_75t_R
# The tracker spans the spine between its two channels, and every net that crosses its band
# takes one of about 2,500 vertical tracks there (M7 over the tracker, M3, M5 and M7 in the
# channels). The units are placed by the data flow so that only three buses cross: the flit
# bus from the steering to the egress, the write data to the two south banks, and the merged
# response of the two north banks. The ingress, the steering with the write queue and the
# north banks' merge stay north of the tracker; the south banks' merge, the replay buffer and
# the egress south of it. Free, the placer split every array between the halves by bit, and
# about 2,000 nets crossed.
set band_partition rtb_tracker
# Each net that crosses the band gets a repeater 1.08 um (four rows) off each of its edges and
# runs straight across between the two (see the placement stage). With 2,063 nets on 2,082
# lanes about 450 routes detour round a full stretch of M7 over the tracker, to 200 to 390 um
# for a crossing of 113 um. A BUFx4 there left the routed top at -87 ps, on paths that cross
# the band, and 35 far inputs over the slew margin; a BUFx6f left it at +22 ps.
set band_repeater_cell BUFx6f_ASAP7_75t_L
set band_slew_limit 288.0                ;# ps at the far repeater, 90% of the 320 ps limit (final.tcl)
# Where the SLVT twin of the near repeater still leaves more than that, the final stage tries
# these in turn and routes the changed nets again: 28 nets, worst 385.7 ps before, 285.1 after.
set band_upsize_cells {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set band_repeater_gap 1.08
set band_pitch_over 0.08                ;# M7 at 0.064 um, less the straps and a fifth in hand
set band_pitch_channel 0.025            ;# M3, M5 and M7 together at about 55 tracks an um
set place_regions {
  north {u_in_stage.* u_cfg_decode.* u_steer.* u_merge_north.*}
  south {u_replay.* u_egress.* u_merge_south.*}
}

# CLOCK TREE
# LVT buffers from a BUFx12 root, routed on M4 to M7; skew bounded to 25 ps, within the
# 30 ps that port registers may lie from the mean arrival.
set clock_routing_layers M4-M7
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25
set setup_margin 5                      ;# ps kept in hand for routing
set hold_margin 10                      ;# ps, for extraction and the flat top

# ROUTING
# Global-route capacity held back on each layer, as {layers share}. With the bank pins
# spread over the whole edge, a third of them faced the channels beside the tracker and
# filled their vertical tracks: 0.15 then left 52,793 tracks of overflow there, and none
# left 10 gcell edges over but a detailed route that stalled near 15,000 violations. With
# the pins in the upper part of the bank's edge, away from the band, 0.15 leaves 19,579,
# still in the two channels and on M7 over the tracker, and is kept as in the partitions.
set route_adjustments {M2-M7 0.15}
# Setup repair on global routes, without the slew and load repair. With the units placed
# by the data flow, no cell in the band and a repeater pair on each net that crosses it, the
# global route overflows little and the repair gains (the first layout on these settings:
# -11.1 ps after the tree, -11.4 ps after this repair). Before, about 2,000 nets crossed the
# band against about 2,500 vertical tracks there, and each repair on global routes added
# repeaters and hold buffers that the incremental route sent round the band, by up to 500 um
# a net: the setup repair took the worst slack from -313.2 to -531.0 ps.
set grt_repair setup
# Each call of the top's detailed route is bounded to nine minutes. With the bank pins over
# the whole edge the router stalled near 15,000 violations; with the pins away from the
# tracker's band the first call went from 18,260 to 1,493 in six iterations and was stopped
# at 2,963, and two further calls from its wires ended with 39 on signal nets (and 1,240 on
# the power via arrays over the tracker, which the router cannot move).
set route_time_limit 540
# The last stage repairs the routed layout with repair_routed_timing: it extracts, repairs,
# routes again and keeps a round only if it gained, and routes late long nets again on faster
# layers first.
set final_repair routed
set final_repair_rounds 4
# The repair of the routed top met the library's 320 ps with 2.4 ps to spare at one pin
# (317.6 ps); it now works to 300 ps.
set final_slew_limit 300
# Kept port buffers and band repeaters on paths with less than 20 ps of setup slack take SLVT
# cells in the last stage: the release run's sign-off read ack_ready at -5.7 ps, against
# +9.3 ps or more in the flow, on a wire of 21 fF from the tracker to the east pin.
set kept_buffer_margin 20
set final_route_time_limit 3000
# The hold buffers of the inputs whose registers are the tracker's on rx_clk (the
# acknowledgments and the scan input of the tracker's rx_clk chain) are trimmed on the
# extracted layout down to 15 ps of hold slack at FF (see the last stage).
set trim_hold_ports {ack_valid* ack_slot* ack_gen* scan_in[9]}
set trim_hold_keep 15
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} ;# every Vt, so each gap takes the implant of its neighbours
