# amethyst_ni, release 1.2: release 1.1's routed top with the tile of the functional ECO (design
# review, ECO 1). The same limits and implementation entries as release 1.1's configuration, with
# the patched RTL and benches under build/eco/src, the top's synthesis against the ECO tile's
# views, and the top of the ECO stage (make top-func-eco), whose GDS holds the ECO tile's.
include = ["signoff/amethyst_ni.limits.toml", "signoff/amethyst_ni.common.toml", "signoff/amethyst_ni_eco.benches.toml"]
design = "designs/amethyst_ni_eco.json"

# The ECO tile's own whole run, which the levels check reads
[vars]
tile_run = "build/signoff/ni_tile_eco"

[files]
synth = "build/eco/amethyst_ni/synth/amethyst_ni.v"
def = "build/eco/amethyst_ni/final/amethyst_ni.def"
gds = "build/eco/amethyst_ni/final/amethyst_ni.gds"

[[macro]]
name = "ni_tile"
lef = "build/eco/ni_tile/views/ni_tile.lef"
gds = "build/eco/ni_tile/final/ni_tile.gds"
lib = { slow = "build/eco/ni_tile/views/ni_tile_slow.lib", fast = "build/eco/ni_tile/views/ni_tile_fast.lib", typical = "build/eco/ni_tile/views/ni_tile_typical.lib" }
report = "$tile_run/report.json"

# The ECO tile's views, committed for the chip and rebuilt by make tile-func-eco-views
[[rebuilt]]
committed = "views/ni_tile_eco/*.lib"
built = "build/eco/ni_tile/views/*.lib"

[[rebuilt]]
committed = "views/ni_tile_eco/*.lef"
built = "build/eco/ni_tile/views/*.lef"

# Release 1.1's final routed top, which make rebuilds from this commit. The ECO changes no pin,
# outline or cell of the top, so its netlist is kept as well.
[frozen]
start = "build/amethyst_ni/final/amethyst_ni.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
reason = "functional ECO 1 changes only the tile, whose pins and outline stay as they are"

# Targets of the ECO at the top, set from the plan before its first run: no cell of the top added,
# removed or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.2's targets at the top: setup at least +15 ps at SS, hold at least the top's derived
# margin of 10.2 ps (specification, Clocks and modes), and power at the virus within 1% of release
# 1.1's 38.60 mW (run release_5). Release 1.1's bound of 55 mW is met with it.
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.0102

[[goal]]
figure = "power_mw"
max = 38.98
