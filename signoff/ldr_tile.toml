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
