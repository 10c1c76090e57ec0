# rtb_tracker: the slot tracker partition of calne_rtb.
# Limits from the calne-rtb specification. Port budgets of the partition are the
# implementation's and are not fixed here.
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000 cells

[limits]
ir_drop_pct = 2.0              # this level's share of the 3% static drop per rail; calne_rtb holds 1.0

[routing]
top_layer = "M6"               # partitions route up to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0  # metadata SRAM: 4 mW per SRAM for the drop analysis
macro_mw.fakeram7_64x256 = 4.0 # timeout wheel SRAM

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

[[goal]]
figure = "die_area_um2"        # outline from 56% utilization of the standard cells beside two SRAMs (108.5 x 108.5 um)
max = 12000
