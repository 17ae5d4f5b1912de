include = ["signoff/amethyst_ni.limits.toml", "signoff/amethyst_ni.common.toml", "signoff/amethyst_ni.benches.toml"]
design = "design.json"

# The tile's own whole run, which the levels check reads. Another run folder can be named with
# -D tile_run=FOLDER.
[vars]
tile_run = "build/signoff/ni_tile"

[files]
synth = "build/amethyst_ni/synth/amethyst_ni.v"
def = "build/amethyst_ni/final/amethyst_ni.def"
gds = "build/amethyst_ni/final/amethyst_ni.gds"

[[macro]]
name = "ni_tile"
lef = "build/ni_tile/views/ni_tile.lef"
gds = "build/ni_tile/final/ni_tile.gds"
lib = { slow = "build/ni_tile/views/ni_tile_slow.lib", fast = "build/ni_tile/views/ni_tile_fast.lib", typical = "build/ni_tile/views/ni_tile_typical.lib" }
report = "$tile_run/report.json"

# The tile's views, committed for the chip and rebuilt by make views from the routed tile
[[rebuilt]]
committed = "views/ni_tile/*.lib"
built = "build/ni_tile/views/*.lib"

[[rebuilt]]
committed = "views/ni_tile/*.lef"
built = "build/ni_tile/views/*.lef"

# Release 1.1 power target: the block at the virus at most 20% below release 1.0's 68.6 mW.
[[goal]]
figure = "power_mw"
max = 55.0
