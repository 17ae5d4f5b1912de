# Extra benches of the tile, which sign-off's coverage and mutants checks run beside the main bench

# The tracking table after reset (design review, ECO 1). The coverage and mutants checks run it,
# the bench check does not, and a release counts only the locked bench.
[[extra_bench]]
top = "ni_tile_eco_tb"
files = ["tb/ni_tile_eco_tb.sv"]
plusargs = [
    "+test=power_up +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
    "+test=power_up +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
    "+test=in_traffic +seed=3",
    "+test=in_traffic +seed=4 +verilator+rand+reset+2 +verilator+seed+14",
    "+test=short_reset +seed=5",
    "+test=short_reset +seed=6 +verilator+rand+reset+2 +verilator+seed+16",
]

# Request fields and stale responses (release 1.3). The fields runs fail unless every bit of the
# core request fields, and of each thread's hold register and sync slot, was taken both ways.
[[extra_bench]]
top = "ni_tile_fields_tb"
files = ["model/ni_ref_pkg.sv", "tests/ni_tile_fields_tb.sv"]
plusargs = [
    "+test=fields +seed=1",
    "+test=fields +seed=2 +interleave=4",
    "+test=stale +seed=3",
    "+test=stale +seed=4",
]

# The held-back tracking entry at a full table (record "ni_tile: a load in the held-back entry 31";
# specification, "Release 1.5: the held-back entry"). Every run checks each load word in entry 31;
# the edge runs under the interface's own rule fail on the RTL of releases 1.0 to 1.4 and pass
# with the ready bits that count a grant of the same cycle.
[[extra_bench]]
top = "ni_tile_entry31_tb"
files = ["model/ni_ref_pkg.sv", "tests/ni_tile_entry31_tb.sv"]
plusargs = [
    "+test=edge +seed=1",
    "+test=edge +seed=2 +credit_delay=3",
    "+test=acquire +seed=3",
    "+test=acquire +seed=4 +credit_delay=2",
    "+test=edge +seed=5 +rule=ready_lag",
]

# Store acknowledgments with error and the cfg_error pulse (release 1.4, ECO 2)
[[extra_bench]]
top = "ni_tile_eco2_tb"
files = ["tests/ni_tile_eco2_tb.sv"]
plusargs = ["+test=all +seed=1", "+test=all +seed=2", "+test=all +seed=3", "+test=all +seed=4"]

# An acquire among other threads' loads (release 1.6): threads 1 to 7 load at one request a cycle
# while 32 acquires fall due, with homes answering 45 or 32 cycles after a load leaves, or a corner
# that reads one slot every five cycles. Each run fails when an acquire waits longer than the
# home latency plus 16 cycles; release 1.5's request port fails them all (make acquire-wait-bad).
# The tile bench's own run list is full, so these runs stand here.
[[extra_bench]]
top = "ni_tile_tb"
files = ["model/ni_ref_pkg.sv", "tb/ni_tile_tb.sv"]
plusargs = [
    "+test=acquire_wait +seed=1",
    "+test=acquire_wait +seed=2 +latency=32",
    "+test=acquire_wait +seed=3 +drain_interval=5",
]
