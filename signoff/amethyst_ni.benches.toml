# Extra benches of the top, which sign-off's coverage and mutants checks run beside the main bench

# The next tags and thread counters after resets alone and in traffic (design review, ECO 1). The
# coverage and mutants checks run it and fail when a run fails. The bench check does not run it,
# and a release counts only the locked bench. Runs with +verilator+rand+reset+2 start from random
# register values, which is how a two-state simulator shows release 1.1's unreset next tags. With
# +answer_delay=64 the homes answer after up to 66 cycles, which leaves more loads linked at a reset.
[[extra_bench]]
top = "amethyst_ni_eco_tb"
files = ["model/ni_ref_pkg.sv", "tb/amethyst_ni_tb_pkg.sv", "tb/amethyst_ni_eco_probe.sv",
         "tb/amethyst_ni_eco_tb.sv"]
plusargs = [
    "+test=reset +seed=1",
    "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
    "+test=reset +seed=3 +traffic_resets=4",
    "+test=reset +seed=4 +verilator+rand+reset+2 +verilator+seed+14 +traffic_resets=4",
    "+test=reset +seed=5 +answer_delay=64",
    "+test=reset +seed=6 +answer_delay=64 +traffic_resets=4 +verilator+rand+reset+2 +verilator+seed+16",
]

# Ordering, entry accounting and turns (release 1.3). The bench judges the interface's ordering
# rules at the mesh ports, counts each tile's entries and tags, and checks the round-robin turns,
# the release grant's six edges, a tile's request rate and the ejection link register's pairs.
[[extra_bench]]
top = "amethyst_ni_order_tb"
files = ["model/ni_ref_pkg.sv", "tb/amethyst_ni_tb_pkg.sv", "tests/amethyst_ni_order_tb.sv"]
plusargs = [
    "+test=order +seed=1",
    "+test=order +seed=5 +answer_delay=64",
    "+test=turns +seed=2",
    "+test=timing +seed=4",
    "+test=reset +seed=3",
    "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+16",
]

# TILE_ERRORS with store errors, clearing writes and saturation, and the owner's acquire
# (release 1.4, ECO 2)
[[extra_bench]]
top = "amethyst_ni_eco2_tb"
files = ["tb/amethyst_ni_tb_pkg.sv", "tests/amethyst_ni_eco2_tb.sv"]
plusargs = ["+test=counters +seed=1", "+test=locks +seed=2", "+test=saturation +seed=3",
            "+test=all +seed=4"]

# Stores and loads taken per cycle at the block's ports: tiles 5 and 6 alone on their mesh ports
# (0.5 stores and 1.0 loads per cycle over 4,000 cycles; in the store run the homes answer 1 to 14
# cycles after a store's tail leaves, which takes the round trip at the tile to TRACK_DEPTH - 8 =
# 24 cycles), and all eight tiles storing with both ports sending a request in every cycle.
# Release 1.5's corner, which holds every store head until its tail is in, fails the store run at
# 0.4 (make store-rate-bad). The edges run times one request on an idle block (4 cycles to
# mesh_inj), and stalls mixes loads and stores while the router holds request credits back. The
# check of each tile's link flits against the corner's read-out rule, and the measure of the round
# trip at the tile, read signals inside the block, which the mutants check's build of the RTL does
# not keep, so they are compiled only in make store-rate and make mutant-answers-r16
# (TILE_LINK_CHECK).
[[extra_bench]]
top = "amethyst_ni_store_rate_tb"
files = ["tests/amethyst_ni_store_rate_tb.sv"]
plusargs = ["+test=stores +seed=1", "+test=loads +seed=2", "+test=all +seed=3", "+test=edges +seed=1",
            "+test=stalls +seed=1"]
