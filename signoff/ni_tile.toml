include = "signoff/ni_tile.limits.toml"
design = "designs/ni_tile.json"

[files]
synth = "build/ni_tile/synth/ni_tile.v"
def = "build/ni_tile/final/ni_tile.def"
gds = "build/ni_tile/final/ni_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/ni_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ni_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ni_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
workload = "test=virus"
