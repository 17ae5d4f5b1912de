Release run release_6 (release 1.2)
===================================

``make signoff SIGNOFF_OPTIONS=--record`` on a clean clone of commit e04cef9 in
``/work/release12``, with ``build`` linked to an empty folder, rebuilt release 1.1's tile and top
from their RTL to GDS with their ECO stages, held both DEFs to run ``release_5``'s checksums
(``make release-1.1-layouts``: both OK), applied ``eco/rtl.patch`` and ``eco/tests.patch`` to a copy
of ``rtl/`` and ``tb/``, ran ECO 1 on copies of those databases, signed off ``ni_tile_eco`` and
``amethyst_ni_eco``, and ran the project's scripts on the ECO's layouts and patched RTL, three at
a time. It took 85 minutes (5,086 s) and ended with status 0. ``make handoff`` on the same clone
then took 92 s and ended with status 0 (run ``handoff_5``). Both sign-off runs end in SIGNOFF PASS
and every project script passes, so commit e04cef9 is release 1.2.

The tile's ECO stage found the 160 next tag flops and 34 true-polarity reset nets, fed one
``BUFx12f`` from ``net1590``, added 160 AND gates and rerouted the 161 nets whose pins changed. The
top's repair stage found setup at 23.1 ps and hold at 15.3 ps on the flow's extraction with the
ECO tile's views, and nothing to repair. The layouts and figures equal those of the working runs
``eco_tile_2`` and ``eco_top_1`` (``amethyst_ni_eco_1.rst``).

=====================  ================================================  ==========================
check                  tile (``ni_tile_eco``)                            top (``amethyst_ni_eco``)
=====================  ================================================  ==========================
sign-off               SIGNOFF PASS, 28 checks, lock and goals included  SIGNOFF PASS, 31 checks,
                                                                         lock, frozen, levels,
                                                                         rebuilt and goals
                                                                         included
frozen                 161 cells added, 0 removed, 0 moved, 0 resized,   0 added, removed, moved
                       323 nets rerouted (goals: at most 161, 0, 0)      and rerouted (goals 0)
equiv, rtl             pass against the patched RTL's synthesis (16,265  pass (17,458 cells
                       cells) and the patched RTL                        resynthesized against the
                                                                         ECO views)
slack                  setup +27.2 ps at SS, hold +10.4 ps at FF         setup +38.5 ps, hold
                       (release 1.1: +25.1, +10.4)                       +12.8 ps (the same)
power, at the virus    2.9114 mW (release 1.1: 2.9112, +0.01%)           38.601 mW (38.599,
                                                                         +0.005%)
ir, at the virus       0.11% VDD, 0.11% VSS (limit 0.5%)                 0.79% VDD (limit 1.9%)
mutants                30 of 30, 20 of 20, with the extra bench          29 of 30, 20 of 20; the
                                                                         survivor is 19, which the
                                                                         store-count proof covers
coverage               100% of lines and branches                        100% of lines, 99.4% of
                                                                         branches
cells                  19,882 placed without taps (release 1.1: 19,721)  30,745 (the same)
=====================  ================================================  ==========================

The project's scripts on the ECO's layouts and patched RTL:

=================  ================================================================================
script             result
=================  ================================================================================
tile-func-eco-scan pass: the ECO tile's four chains
top-scan           pass: 16 chains, 7,695 shift cycles
flat-timing        pass in all six runs: setup at SS +19.8 ps inside tiles (release 1.1: +20.0),
                   +45.4 ps in the top, +40.2 ps across; hold at FF +11.2, +15.3 and +14.5 ps
                   (across, in shift)
skew               pass: tile 39.8 ps SS, 21.9 ps FF; hierarchy 96.9 ps SS (release 1.1: 96.9),
                   61.3 ps FF (limit 100); still above release 1.0's 77.8 ps, in ``signoff/pending``
ir-map             pass: 1.03% VDD and 0.92% VSS at 1.25 times the virus, as release 1.1
xcheck             pass at both levels on the patched RTL
review-checks      pass: idle flit; payload registers known after reset, 182 of 182 in the tile
                   and 1,530 of 1,530 at the top (release 1.1 failed on the 32 and 256 next tags)
vt-share           pass: no SLVT cell at either level
channels           pass: 11.448 um south, 11.352 um west
invariants         pass on the patched RTL: ``entries_apart`` in 43 s, then the eight store-count
                   proofs in 73 to 209 s
invariants-bad     pass: each of the nine proofs fails on its RTL copy without the rule
workload-power     pass: the virus draws 47.66 mW, the most (release 1.1: 47.65); then reset 44.7,
                   credits 41.3, throughput 41.1, random 36.1 mW; ``latency`` 22.4 mW, 47.0% of
                   the virus (limit 60%)
cells              pass: 8 x 20,879 + 41,243 = 208,275 placed cells (limit 224,000)
=================  ================================================================================

``make handoff`` (run ``handoff_5``) wrote the ECO's hand-off and read it back in every mode at
both corners: every port group within 3.4 ps of sign-off or below it, the AXI4-Lite inputs up to
140.6 ps pessimistic at SS, as in ``handoff_4``.

The check lines and notes of both sign-off runs are in ``excerpts/release_6_ni_tile_eco.txt`` and
``excerpts/release_6_amethyst_ni_eco.txt``, and ``runs/signoff.csv`` takes the rows that the run
recorded for both configurations. The pictures of the combined IR map in ``doc/pictures`` come
from this run's ``build/eco/ir``.

CI (``bash .ci/run`` with an empty HOME) passed on a clean clone of e04cef9 in 1,085 s, run beside
this release run.

What stays open at this release: the skew across the hierarchy (96.9 ps against release 1.0's
77.8 ps, in ``signoff/pending``), and the items under Open in the README. The extra benches that
read the next tags run in sign-off's coverage and mutants checks, not at ``--release``.
