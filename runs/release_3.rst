Release run release_3
=====================

``make signoff SIGNOFF_OPTIONS=--record`` on a clean clone of commit 41da687 in ``/work/release``,
with ``build`` linked to an empty folder, rebuilt both levels from their RTL to GDS, each through
its ECO stage, ran the whole sign-off of each, and then the project's scripts on the routed
layouts, three at a time. It took 90 minutes and ended with status 0: both sign-off runs end in
SIGNOFF PASS and every script passes. The figures replace those of ``release_2`` in
``signoff.csv``, and the check lines are in ``excerpts/release_3_ni_tile.txt`` and
``excerpts/release_3_amethyst_ni.txt``.

The ECO stages did what the closure runs showed (``amethyst_ni_closure_1.rst``). The tile's
found hold at 6.8 ps and added 1,194 cells, and a second run would find nothing. The top's found
setup at 43.7 ps and hold at 10.1 ps in the flow's timing and tiles 1 to 7 ahead of the top's
registers by 18 to 52 ps. It put a buffer before six tile clock pins and added 3,548 cells, and
routed the 8,222 touched nets with no router violation.

=====================  ================================================  ==========================
check                  tile                                              top
=====================  ================================================  ==========================
sign-off               SIGNOFF PASS, 27 checks, lock included            SIGNOFF PASS, 30 checks,
                                                                         lock, levels and rebuilt
                                                                         included
slack                  setup +21.1 ps at SS, hold +10.1 ps at FF         setup +38.6 ps, hold
                                                                         +14.3 ps
ir, at the virus       0.12% VDD, 0.11% VSS (limit 0.5%)                 1.03% VDD, 0.83% VSS
                                                                         (limit 1.9%), 64 and 60
                                                                         feed points
drc                    no rule beyond those of stock blocks,             the same, 460 of 2,296
                       36 of 64 windows                                  windows
mutants                30 of 30, 20 of 20                                29 of 30, 19 of 20
coverage               100% of lines and branches                        100% of lines, 99.4% of
                                                                         branches
power                  6.35 mW                                           68.6 mW
cells                  16,691 synthesized, 24,195 placed with taps       17,321 synthesized,
                                                                         46,127 placed with taps
=====================  ================================================  ==========================

The project's scripts on the same layouts:

=================  ================================================================================
script             result
=================  ================================================================================
top-scan           pass: 16 chains, 7,695 shift cycles
flat-timing        pass in all six runs: setup at SS +14.7 ps inside tiles, +35.3 ps in the top,
                   +71.2 ps across the edges; hold at FF +12.4, +14.5 and +29.3 ps
skew               pass: tile 31.3 ps SS, 16.2 ps FF; hierarchy 77.8 ps SS, 45.0 ps FF (limit 100)
ir-map             pass: 1.30% VDD, 1.03% VSS at 1.25 times the virus power, tile and top added; the
                   worst instances are ``rebuffer6862`` and ``rebuffer8989`` near (84, 100) um, at
                   the inner corner
xcheck             pass at both levels
vt-share           pass: no SLVT cell at either level
channels           pass: 11.448 um south, 11.352 um west
invariants         pass: the tile's two issue ports never take one entry, and no thread's store
                   count reaches 32, for each of the eight threads (nine induction proofs)
invariants-bad     pass: each of the nine proofs fails on an RTL copy without its rule
workload-power     pass: the virus draws 65.3 mW in the flat session at TT, the most; then credits
                   60.9, throughput 59.5, locks 57.6, latency 57.0, ordering 56.2, registers 55.9,
                   reset 50.3 and random 48.7 mW
=================  ================================================================================

Against ``release_2``: setup in the top rose from +15.4 to +38.6 ps and hold from +6.2 to
+14.3 ps; hold in the tile from +6.6 to +10.1 ps; skew across the hierarchy fell from 95.8 to
77.8 ps; flat timing across the edges went from -21.7 to +71.2 ps. The virus now also loads
(``amethyst_ni_workloads.rst``), so the block draws 68.6 mW at sign-off against 64.2 mW, and
the combined drop is 1.30% and 1.03% against 1.40% and 0.87%, with the pad straps of
``amethyst_ni_ir_pad_straps.rst``.

The two top mutants that survive in the bench are the ones that the invariant proofs cover:
bit 5 of thread 4's store count in tile 3, and the main issue port's write of entry 22 in tile
4 (``ni_tile_invariants.rst``). The proofs take up to an hour for one thread, and run side by side.

Not run here: the hand-off target, which ran afterwards on the same clone
(``amethyst_ni_handoff.rst``), and CI, which ran on the landing commit.
