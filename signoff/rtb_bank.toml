include = "signoff/rtb_bank.limits.toml"
design = "designs/rtb_bank.json"

[files]
synth = "build/rtb_bank/synth/rtb_bank.v"
def = "build/rtb_bank/final.def"
gds = "build/rtb_bank/final.gds"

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
# tx_clk) for the functional inputs, 20 ps for the scan inputs; rx_clk's inputs come from
# the top's pins and keep 0.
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
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after placement"

# POWER
# The bank's bench has no workload run. Its random run writes and reads at
# random rates over twenty phases, which is the closest to traffic.
[power]
workload = "test=random"
