# rtb_bank: the bank partition, placed four times in calne_rtb.
# Limits from the calne-rtb specification. Port budgets of the partition are the
# implementation's and are not fixed here.
kind = "block"
kit = "asap7"
cells = 40000                  # ceiling: twice the planned 20,000 cells of one bank

[limits]
ir_drop_pct = 2.0              # this level's share of the 3% static drop per rail; calne_rtb holds 1.0

[routing]
top_layer = "M6"               # partitions route up to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0  # 4 mW per SRAM for the drop analysis

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.010, 0.027]

[[goal]]
figure = "die_area_um2"        # outline from 56% utilization of the standard cells beside nine SRAMs (78.2 x 146.3 um)
max = 11700
