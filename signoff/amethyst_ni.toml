include = "signoff/amethyst_ni.limits.toml"
design = "design.json"

[files]
synth = "build/amethyst_ni/synth/amethyst_ni.v"
def = "build/amethyst_ni/final/amethyst_ni.def"
gds = "build/amethyst_ni/final/amethyst_ni.gds"

[[macro]]
name = "ni_tile"
lef = "build/ni_tile/views/ni_tile.lef"
gds = "build/ni_tile/final/ni_tile.gds"
lib = { slow = "build/ni_tile/views/ni_tile_slow.lib", fast = "build/ni_tile/views/ni_tile_fast.lib", typical = "build/ni_tile/views/ni_tile_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/amethyst_ni.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/amethyst_ni.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amethyst_ni.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
workload = "test=virus"
