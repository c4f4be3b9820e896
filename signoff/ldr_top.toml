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
