include = "signoff/ldr_tile.limits.toml"
design = "designs/ldr_tile.json"
patience = 2

[files]
synth = "build/ldr_tile/synth.v"
def = "build/ldr_tile/final.def"
gds = "build/ldr_tile/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["model/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/ldr_tile.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldr_tile.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldr_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the scan flops and stitches the chains by placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches at the chain ends, so that the next partition captures on the same edge"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's port list is fixed by the interface; the tile has no test-mode logic of its own, since its reset comes from the top's synchronizer and its mux"

# Port budgets: the tile's share of each boundary path, as split in constraints/ldr_tile.sdc.
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_down_q*"
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
