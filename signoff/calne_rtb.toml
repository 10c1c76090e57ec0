include = "signoff/calne_rtb.limits.toml"
design = "design.json"
# The top is the largest level (about 45,000 synthesized cells of its own, 135,000 with the
# partitions): every tool's time-out is four times the default, so that the mutant proofs
# and the deck runs of this size can finish.
patience = 4

[files]
synth = "build/calne_rtb/synth/calne_rtb.v"
def = "build/calne_rtb/final.def"
gds = "build/calne_rtb/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/calne_rtb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/calne_rtb.shift.sdc"]

# PORT BUDGETS
# Events leave at the south edge beside the link bus and take its budget.
[[timing.port]]
name = "evt_*"
output_ns = [0.0, 0.450]

# Scan chains take half the period outside, in both modes.
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ack_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Inputs are driven by a BUFx4 outside the die, and each output sees about
# 50 um of wire and a register pin.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
modes = ["func"]
reason = "the pin is asserted asynchronously and released by the reset synchronizer on tx_clk"

[[crossing]]
scheme = "other"
from = ["tx_rst_n"]
modes = ["shift"]
reason = "scan_mode holds the synchronized reset inactive while the chains shift"

[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
reason = "the pin goes straight to the tracker, which synchronizes it and is signed off at its own level"

# HARDENED PARTITIONS
# Each partition's views are written by its own layout run, one corner a session.
[[macro]]
name = "rtb_bank"
lef = "build/rtb_bank/views/rtb_bank.lef"
gds = "build/rtb_bank/final.gds"
lib = { slow = "build/rtb_bank/views/rtb_bank_ss.lib", typical = "build/rtb_bank/views/rtb_bank_tt.lib", fast = "build/rtb_bank/views/rtb_bank_ff.lib" }

[[macro]]
name = "rtb_tracker"
lef = "build/rtb_tracker/views/rtb_tracker.lef"
gds = "build/rtb_tracker/final.gds"
lib = { slow = "build/rtb_tracker/views/rtb_tracker_ss.lib", typical = "build/rtb_tracker/views/rtb_tracker_tt.lib", fast = "build/rtb_tracker/views/rtb_tracker_ff.lib" }

# MACROS INSIDE THE PARTITIONS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
# The banks' scan inputs take the last flop of a run of the top's flops, which the layout
# puts between them and the scan input ports, so they are held like scan_en: with scan_en
# at 0 a bank reads them nowhere, as its own sign-off proves with them left free.
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after placement, with runs of the top's flops ahead of the banks' chains"
