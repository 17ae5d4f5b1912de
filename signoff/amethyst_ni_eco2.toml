# amethyst_ni, release 1.4: ECO 2 in metal only on release 1.3's routed top, with the ECO tile
# (specification, ECO 2). The same limits and implementation entries as the top's configuration,
# with the patched RTL and benches under build/eco/src, the top's synthesis of the patched RTL
# against the ECO tile's views, and the top of the ECO stage (make top-eco2), whose GDS holds the
# ECO tile's.
include = ["signoff/amethyst_ni.limits.toml", "signoff/amethyst_ni.common.toml", "signoff/amethyst_ni_eco2.benches.toml"]
design = "designs/amethyst_ni_eco2.json"

# The ECO tile's own whole run, which the levels check reads
[vars]
tile_run = "build/signoff/ni_tile_eco2"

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

# The ECO tile's views, committed for the chip and rebuilt by make tile-eco2-views
[[rebuilt]]
committed = "views/ni_tile_eco2/*.lib"
built = "build/eco/ni_tile/views/*.lib"

[[rebuilt]]
committed = "views/ni_tile_eco2/*.lef"
built = "build/eco/ni_tile/views/*.lef"

# Release 1.3's final routed top, which make rebuilds and holds to release_7's checksums
[frozen]
start = "build/amethyst_ni/final/amethyst_ni.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "ECO 2 is a metal-only change on release 1.3's top: M5 and above keep their masks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.4's targets at the top: setup at least +15 ps at SS, hold at least the top's derived
# margin of 10.2 ps, and power at the virus within 0.5% of release 1.3's 39.724 mW (run
# release_7), which also keeps release 1.1's bound of 55 mW.
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.0102

[[goal]]
figure = "power_mw"
max = 39.92
