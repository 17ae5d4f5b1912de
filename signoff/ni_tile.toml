include = ["signoff/ni_tile.limits.toml", "signoff/ni_tile.common.toml", "signoff/ni_tile.benches.toml"]
design = "designs/ni_tile.json"

[files]
synth = "build/ni_tile/synth/ni_tile.v"
def = "build/ni_tile/final/ni_tile.def"
gds = "build/ni_tile/final/ni_tile.gds"
