include = "signoff/ldr_top.limits.toml"
design = "designs/ldr_top.json"
patience = 4

[files]
synth = "build/ldr_top/synth.v"
def = "build/ldr_top/final.def"
gds = "build/ldr_top/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["model/fakeram7_256x256.v"]

[[macro]]
name = "ldr_tile"
lef = "build/ldr_tile/ldr_tile.lef"
gds = "build/ldr_tile/final.gds"
lib = { slow = "build/ldr_tile/ldr_tile_SS.lib", typical = "build/ldr_tile/ldr_tile_TT.lib", fast = "build/ldr_tile/ldr_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ldr_top.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldr_top.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldr_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ldr_top.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the scan flops, stitches the chains by placement and wires the tiles' chains to the pins; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain changes clock and at the chain ends"
