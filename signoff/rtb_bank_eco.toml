include = "signoff/rtb_bank.limits.toml"
name = "rtb_bank-eco"
design = "build/eco/designs/rtb_bank.json"

# The ECO revision of the bank: the patched RTL (eco/rtl.patch, copied and patched under
# build/eco by make), synthesized again, and the base's routed database changed by the stages
# of flow/eco/ (make final-rtb_bank_eco).
[files]
synth = "build/eco/rtb_bank/synth/rtb_bank.v"
def = "build/rtb_bank_eco/final.def"
gds = "build/rtb_bank_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rtb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtb_bank.shift.sdc"]

# PORT BUDGETS
# The bank keeps 25% of the period between a port and its register; the top
# takes the rest. Inputs are driven by a BUFx4 in the top, and each output sees
# about 20 um of wire and a register pin.
# The least input delay is the top's launch, derived in the constraints: 40 ps (4.4% of
# tx_clk) for the functional inputs, 20 ps for the scan inputs.
# wr_valid opens the clock gate of the bank's write input registers, so the top takes 55%
# of the period for it and the bank 45%.
[[timing.port]]
name = "wr_valid"
input_pct = [4.41, 55]
output_pct = [0, 75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_pct = [4.41, 75]
output_pct = [0, 75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after placement; the ECO's new flops join the chains"

# POWER
# The bank's bench has no workload run. Its random run writes and reads at
# random rates over twenty phases, which is the closest to traffic.
[power]
workload = "test=random"

# CHANGES AGAINST THE BASE
# The ECO adds the arbiter's two arrival registers and the gates of the new write-ready rule,
# and moves or removes no base cell.
[frozen]
start = "build/rtb_bank/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_arb.arrival_q*"]
reason = "the arrival registers are the ECO's new flops, on an existing clock leaf of the arbiter"

# ECO TARGETS
# The longest replay-read wait in the bank bench's starvation run, and the cells that the
# ECO adds to or moves in the routed bank.
[[goal]]
figure = "bench_max_replay_wait"
max = 9

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 150
