Release run release_2
=====================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_OPTIONS=--record`` on a clean clone of commit 0ed7ff1,
with ``build`` linked to an empty folder, rebuilt the tile from its RTL to GDS (the flow takes
about two minutes), ran the tile's whole sign-off and its scan shift simulation, then the top.
The tile passed every check, lock included: setup +21.7 ps at SS, hold +6.6 ps at FF, clock skew
14.2 ps, IR drop 0.12% on both rails, 6.37 mW, 16,691 synthesized and 22,306 placed cells, 30 of
30 and 20 of 20 mutants. Its figures replace the tile's rows in ``signoff.csv``.

The top then failed sign-off's hold check at FF on 22 core inputs (worst -9.0 ps), and the run
was stopped. ``amethyst_ni_core_hold.rst`` gives the cause and the fix in the top's clock-tree
hook (commit e2061b2). The clone was brought to that commit, which changes only that hook, and
ran the rest of the target's steps in order: the tile's views, the top to GDS, the top's whole
sign-off with ``--record``, and the project's scripts. The tile's layout and run stand, since
nothing of the tile changed.

=====================  ===========================================================================
check                  top result
=====================  ===========================================================================
sign-off               SIGNOFF PASS, 30 checks passed, lock included (frozen, antenna, faults and
                       record not applicable)
slack                  setup +15.4 ps at SS, hold +6.2 ps at FF, 54 of 54 items
ir                     1.19% VDD, 0.71% VSS at the virus power (limit 1.9%)
drc                    no rule beyond those of stock blocks, 460 of 2,296 windows
mutants                29 of 30 and 19 of 20
coverage               100% of lines, 99.4% of branches
power                  64.2 mW, 51.0 mW of it in the eight tiles
=====================  ===========================================================================

The project's scripts on the same layouts:

=====================  =============================================================================
script                 result
=====================  =============================================================================
top-scan               pass: 16 chains of 3,589 to 3,591 flops, each through one lockup latch
flat-timing            fail: across-boundary setup -21.7 ps at SS in func and capture (tile 6's
                       ``core_rsp_data[30]`` register to its port); inside tiles +14.7 ps setup and
                       +8.3 ps hold, top +37.4 ps and +3.9 ps, shift mode and FF pass
skew                   pass: tile 31.3 ps SS, 16.2 ps FF; hierarchy 95.8 ps SS, 59.2 ps FF
ir-map                 pass: 1.40% VDD, 0.87% VSS at 1.25 times the virus power, tile and top added
xcheck                 pass at both levels
vt-share               pass: no SLVT cell at either level
channels               pass: 11.448 um south, 11.352 um west
=====================  =============================================================================

The flat miss is on an output port. Flat, the budgets' mean clock arrival is taken over the
tiles' registers as well as the top's, which moves the reference of every port delay, while
sign-off, which times each tile by its view, passes the top at +15.4 ps or better. Which of
the two references the budget means is not settled, so the miss stands in ``signoff/pending``.
The step's make target therefore ended with status 1.

The two surviving mutants are bit 5 of thread 4's store counter in tile 3, which needs 32 stores
of one thread outstanding, and the main issue port's write of entry 22 in tile 4, which matters
only when both issue ports take the last free entry. The ready rule keeps one entry back for a
release grant, so a thread holds at most 31 loads and stores, and a grant needs two free entries
while a load or store issues. No legal input reaches either mutant.

The top's whole sign-off run took about 35 minutes at 12 jobs.
