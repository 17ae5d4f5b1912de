Release run release_9 (release 1.5)
===================================

``make signoff SIGNOFF_OPTIONS=--record`` on a clean clone of commit 5f71cc6 in ``/work/release15b``,
with ``build`` linked to an empty folder, built the tile and the top from ``rtl/`` with their
repair stages (the tile's now also sizing its extreme clock leaves), signed off ``ni_tile`` and
``amethyst_ni``, and ran the project's scripts on the routed levels, three at a time. It took
140 minutes (8,392 s), with the trial run, two CI runs and the DRC seeds beside it, and ended
with status 0. ``make handoff`` on the same clone then took 122 s and ended with status 0 (run ``handoff_8``):
every port group read back within 3.4 ps of sign-off or below it, and the AXI4-Lite inputs up to
69.5 ps more pessimistic at SS.
``make drc-seeds`` (seeds 2 to 5 of both levels) and ``make drc-draws`` ran on the same clone
beside it, and ``make ci`` passed on a clean clone of the same commit with an empty HOME (2,909 s,
with the release run and a second CI beside it).

An earlier run of the same kind on commit 8b169ca (``release_9a``, ``/work/release15``) built the
tile without the clock sizing. Its tile and top passed sign-off (tile setup +17.9 ps, hold +5.5 ps;
top +42.5 ps, +15.0 ps), but its tile skew read 47.6 ps against the release's 47 ps
(``runs/ni_tile_clock_spread.rst``), so it was stopped in its final checks once ``release_9``'s
top had passed. The run before that, on 1be1331, failed ``make workload-power`` alone: the fix moved
the cycles in which the credits and registers workloads keep every tile busy, and their windows
were moved (``make workload-windows``).

Sign-off
--------

=====================  ==========================================  ==========================================
check                  tile (``ni_tile``)                          top (``amethyst_ni``)
=====================  ==========================================  ==========================================
verdict                SIGNOFF PASS, 27 checks, lock included      SIGNOFF PASS, 30 checks, lock, rebuilt,
                                                                   levels and goals included
slack                  setup +19.0 ps at SS, hold +7.6 ps at FF    setup +27.0 ps, hold +15.5 ps
power, at the virus    2.9489 mW                                   39.32 mW
ir, at the virus       0.15%                                       0.84%
mutants                29 of 30, 20 of 20                          29 of 30, 20 of 20 (survivor 19, as in
                                                                   releases 1.3 and 1.4)
coverage               100% of lines and branches                  100% of lines, 99.7% of branches
bench                  1.0 requests per cycle (stores 0.5)         2.0 flits per cycle each way, 6 cycles
drc                    36 of 64 windows, nothing judged            460 of 2,296 windows, nothing judged
cells                  16,265 synthesized, 19,869 placed           17,382 synthesized, 31,645 placed
=====================  ==========================================  ==========================================

Before and after
----------------

=======================================  ====================  ====================
figure                                   release 1.4           release 1.5
                                         (``release_8``)       (``release_9``)
=======================================  ====================  ====================
tile setup SS, hold FF (sign-off)        +23.9, +9.0 ps        +19.0, +7.6 ps
top setup SS, hold FF (sign-off)         +33.9, +14.9 ps       +27.0, +15.5 ps
flat setup SS, inside / top / across     +26.1, +24.2, +30.0   +14.9, +56.3, +22.0
flat hold FF, inside / top / across      +11.0, +15.3, +22.2   +13.1, +15.7, +24.7
skew across the hierarchy, SS and FF     81.5, 54.5 ps         78.4, 60.3 ps
tile skew, SS and FF                     46.1, 27.7 ps         44.6, 23.8 ps
tile power at the virus                  2.9528 mW             2.9489 mW
block power at the virus                 39.73 mW              39.32 mW
IR, tile and top added at 1.25 x         1.11% VDD, 1.01% VSS  1.14% VDD, 0.87% VSS
virus and latency (make workload-power)  48.82, 23.35 mW       48.51, 23.23 mW
placed cells, block                      212,093               209,071
hold buffers, tile and top               639 and 6,207         748 and 4,429
complete spare groups, tile and top      22 and 119            25 and 120
worst spare reach, tile and top          23.7, 33.5 um         16.17, 23.11 um
=======================================  ====================  ====================

The flat setup inside the tiles, +14.9 ps, is the tile's own worst path (the release-order head
of the tracking table) with the top's clock arrival at each copy; sign-off reads the tile alone
at +19.0 ps. The ready bits' cone, which the fix lengthens, has +49.4 ps into the ready flops at
SS and +162.2 ps from the thread counters through a grant (``make ready-path``). The pins, their
order, the outline and the tile's LEF equal release 1.4's (``make pins-compare``), and the spare
groups stand at the same sites, cell for cell, as in releases 1.3 and 1.4 (compared in both
DEFs).

The project's scripts
---------------------

Every script of the final checks passed: ``top-scan`` (16 chains, shift and capture), ``flat-timing``
(six runs), ``skew``, ``ir-map``, ``xcheck``, ``review-checks`` (182 and 1,530 payload registers
known after reset), ``vt-share`` (0% SLVT), ``channels`` (11.448 and 11.352 um), ``spares`` and
``spares-bad``, ``invariants`` and ``invariants-bad`` (nine proofs), ``mutant-proofs``,
``entry31``, ``workload-power``, ``cells`` (209,071 of 224,000), ``ready-path`` and
``pins-compare``.

DRC of further draws
--------------------

``make drc-seeds`` ran sign-off's drc with seeds 2 to 5 of both levels on the release clone, two
at a time beside the release run (the tile's 707 to 968 s, the top's 5,701 and 5,745 s), and
``make drc-draws`` then read the window files and marker lists of every finished draw. No draw
has a marker in a judged rule. The markers in the stock rules that sign-off does not judge are
of the same rules in every draw (LIG.S.4-5, M1.S.2, V2.M3.AUX.2 and the like, about 28,000 a tile
draw and 240,000 a top draw).

===========  =======================  ==================================================
level        draws                    windows read
===========  =======================  ==================================================
``ni_tile``  default, seeds 2 to 5,   60 of the die's 64 (93.8%)
             all pass
top          default, seeds 2 and 3,  544 distinct windows with M2 and M3 of the die's
             all pass                 2,296 (23.7%), and 479 small windows of base
                                      layers without them, which are not told apart
===========  =======================  ==================================================

The top's seeds 4 and 5 were started after seeds 2 and 3 and restarted with more threads once
the release run had ended, but had not finished when the release landed, so the top has three
draws, not the five that the release asks for.

What failed or went unchecked
-----------------------------

* The placed cells miss the band of 0.5% around 212,093 (``signoff/pending``).
* The top's DRC seeds 4 and 5 did not finish (above).
* The release run's lock check compares today's lock, which holds release 1.4's function; the
  request port and the tile bench are outside it for this release.
