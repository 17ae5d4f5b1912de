ni_tile sign-off after the reset-armed invariants
=================================================

The top's first whole sign-off run failed gatesim in all 24 runs at time 0. Gate-level
simulation starts every register at random, and a tile's ``rst_n`` comes from the top's reset
register, so each tile ran from a random state before the bench's first reset reached it. The
tracking table's free-count invariant and the packetizer's credit invariant then fired. Once the
tiles only waited for any reset, the top's ``+test=reset`` run still failed in its random-drive
phase. The bench holds ``rst_n`` low for the first cycle only, then drives every input at random
for 64 cycles. That short pulse cleared the tile but not the top's corner buffers, which
returned credits that the tile had never spent.

Every tile module with invariants now arms them after a reset of the minimum length of the
specification (``RESET_MIN_CYCLES``, 16 cycles). The counter and the flag feed only the
assertions, so synthesis gives the same netlist at both levels (compared byte for byte), and the
tile's layout of run ``tile_route_1`` stands.

=========================================  ==============  ==============
check                                      before          after
=========================================  ==============  ==============
top gatesim (``--only gatesim``)           0 of 24 runs    24 of 24 runs
tile bench with one invariant broken       not tried       12 of 12 fail
tile whole sign-off                        PASS            PASS
=========================================  ==============  ==============

The second row comes from a copy of the repository in which the packetizer's credit bound was
made one too tight. Every tile bench run then stopped on that assertion, so the armed checks do
fire. The whole tile run (``signoff run signoff/ni_tile.toml -j 6 --record``, 14 minutes, commit
7c5d6f0) gave the same figures as ``tile_route_1``: setup +27.7 ps at SS, hold +7.9 ps at FF,
6.45 mW, 16,459 synthesized cells. Its check lines are in ``excerpts/ni_tile_signoff.txt``.
