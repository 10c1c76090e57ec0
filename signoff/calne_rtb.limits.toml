# calne_rtb: the retransmit store, top level with four rtb_bank and one rtb_tracker.
# Limits from the calne-rtb specification.
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the top's 27,000 synthesized cells; the first estimate of 11,000
                               # left out the replay buffer, the write queue and the per-bank response queues

[limits]
ir_drop_pct = 1.0              # this level's share of the 3% static drop per rail; each partition holds 2.0

[routing]
top_layer = "M7"               # the top routes up to M7
top_supply_layer = "M7"

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.0                # 1.0 GHz, asynchronous to tx_clk
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = "in_*"                  # ingress, north edge, tx_clk
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "out_*"                 # egress link-layer bus, south edge, tx_clk
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ack_*"                 # acknowledgments, east edge, rx_clk
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[goal]]
figure = "bench_link_flits_per_kcycle"   # FIGURE link_flits_per_kcycle from the workload run
min = 1000                               # a flit every cycle on the link bus under a sustained mix

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 292.5 x 308.6 um, the partitions and their channels
max = 92000
