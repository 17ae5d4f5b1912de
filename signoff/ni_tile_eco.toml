# ni_tile, release 1.2: the functional ECO on release 1.1's routed tile (specification, RTL freeze;
# design review, ECO 1). The same limits and implementation entries as release 1.1's configuration,
# with the patched RTL and benches that make eco-sources writes under build/eco/src, the
# resynthesized patched RTL for equivalence, and the layout of the ECO stage (make tile-func-eco).
include = ["signoff/ni_tile.limits.toml", "signoff/ni_tile.common.toml", "signoff/ni_tile_eco.benches.toml"]
design = "designs/ni_tile_eco.json"

[files]
synth = "build/eco/ni_tile/synth/ni_tile.v"
def = "build/eco/ni_tile/final/ni_tile.def"
gds = "build/eco/ni_tile/final/ni_tile.gds"

# Release 1.1's final routed tile, which make rebuilds from this commit and the ECO stage starts
# from. The stage takes out the fill and places it again around the new cells; the check reads no
# change in the fill (its first run named FILLER* under except as matching nothing), so nothing is
# excepted.
[frozen]
start = "build/ni_tile/final/ni_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 1 on release 1.1's routed tile: only new cells may be added"

# Targets of the ECO from the plan (design review, ECO review): 160 AND gates, one at each
# next_tag flop's data pin, and one reset buffer. The plan's first form had 8 buffers, and the
# first trial of the stage, with this goal at 168, added those; the review's ER-1 took them to one.
[[goal]]
figure = "cells_added"
max = 161

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.2's targets at the tile: setup at least +15 ps at SS, hold at least the tile's
# derived margin of 2.1 ps (specification, Clocks and modes), and power at the virus within 1% of
# release 1.1's 2.911 mW (run release_5).
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.0021

[[goal]]
figure = "power_mw"
max = 2.940
