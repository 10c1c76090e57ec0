include = "signoff/rtb_tracker.limits.toml"
design = "designs/rtb_tracker.json"

[files]
synth = "build/rtb_tracker/synth/rtb_tracker.v"
def = "build/rtb_tracker/final.def"
gds = "build/rtb_tracker/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rtb_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtb_tracker.shift.sdc"]

# PORT BUDGETS
# The tracker keeps 25% of the period between a port and its register; the top
# takes the rest. Inputs are driven by a BUFx4 in the top, and each output sees
# about 20 um of wire and a register pin.
# The least input delay is the top's launch, derived in the constraints: 45 ps (5.0% of
# tx_clk) for the functional inputs, 20 ps for the scan inputs; rx_clk's inputs come from
# the top's pins and keep 0.
[[timing.port]]
name = "*"
input_pct = [5.0, 75]
output_pct = [0, 75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ack_cdc.write_gray", "u_ack_cdc.read_gray"]
reason = "Gray pointers of the acknowledgment FIFO, each bit through rtb_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["u_ack_cdc.rx_request", "u_ack_cdc.rx_cleared", "u_ack_cdc.tx_down"]
reason = "levels of the rx reset handshake, held until the other side answers, each through rtb_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_ack_cdc.entry_valid", "u_ack_cdc.entry_slot", "u_ack_cdc.entry_gen"]
reason = "FIFO words, read on tx_clk only where the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "the raw rx reset pin, asserted asynchronously and released by rtb_rst_sync on rx_clk"

[[crossing]]
scheme = "reset"
from = ["rst_q"]
modes = ["func"]
reason = "the tracker's registered tx reset clears the rx_clk reset synchronizer of ack_ready at once; rtb_rst_sync releases it on rx_clk"

[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
modes = ["shift"]
reason = "scan_mode holds the synchronized rx reset inactive while the chains shift"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after placement"

# POWER
# The tracker's bench has no workload run. Its random run allocates, sends,
# acknowledges and replays at random over the whole slot range.
[power]
workload = "test=random,seed=1"
