# ni_tile, release 1.4: ECO 2 in metal only on release 1.3's routed tile (specification, ECO 2).
# The same limits and implementation entries as the tile's configuration, with the patched RTL
# and benches that make eco-sources writes under build/eco/src, the resynthesized patched RTL for
# equivalence, and the layout of the ECO stage (make tile-eco2).
include = ["signoff/ni_tile.limits.toml", "signoff/ni_tile.common.toml", "signoff/ni_tile_eco2.benches.toml"]
design = "designs/ni_tile_eco2.json"

[files]
synth = "build/eco/ni_tile/synth/ni_tile.v"
def = "build/eco/ni_tile/final/ni_tile.def"
gds = "build/eco/ni_tile/final/ni_tile.gds"

# Release 1.3's final routed tile, which make rebuilds and holds to release_7's checksums. Only
# spare cells already placed are wired, so every cell, its place and the fill stay. The edit needs
# one VIA45 from head_load's M5 wire, whose M5 landing lies inside that wire (specification, ECO 2,
# Masks; make mask-diff compares the M5 mask itself), so V4 and M5 are left out here and every
# layer from M6 and V5 up is held.
[frozen]
start = "build/ni_tile/final/ni_tile.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "ECO 2 is a metal-only change on release 1.3's tile: every layer from M6 and V5 up keeps its mask"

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

# Release 1.4's targets at the tile: setup at least +15 ps at SS, hold at least the tile's
# derived margin of 2.1 ps, and power at the virus within 0.5% of release 1.3's 2.9522 mW (run
# release_7).
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.0021

[[goal]]
figure = "power_mw"
max = 2.967
