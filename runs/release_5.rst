Release run release_5 (release 1.1)
===================================

``make signoff SIGNOFF_OPTIONS=--record`` on a clean clone of commit 8e8b3c3 in
``/work/release11c``, with ``build`` linked to an empty folder, rebuilt both levels from their RTL
to GDS, each through its ECO stage, ran the whole sign-off of each, and then the project's
scripts on the routed layouts, three at a time. It took 84 minutes (5,034 s) and ended with
status 0. ``make handoff`` on the same clone then took 90 s and ended with status 0. Both sign-off
runs end in SIGNOFF PASS, and every project script passes, so commit 8e8b3c3 is release 1.1.

Against ``release_4`` (commit 9c0d906) the commit changes no RTL, constraint or flow input of the
layouts. The store-count proofs now take the lemmas as proved by the ``entries_apart`` run
(``ni_tile_invariants.rst``), ``ir-map`` analyses every copy at its own power
(``amethyst_ni_ir_copies.rst``), and the tile's clock tree hook carries a power recovery step that
is off (``amethyst_ni_power_sizing.rst``). Both routed DEFs are byte for byte those of
``release_4``, and so are both sign-off runs' figures and ``runs/signoff.csv``. A first start at
2cd8da2 stopped in the top's sign-off when the disk filled up with other builds, and a second at
3cc7d49 was stopped by hand after a minute to take the IR aim off ``signoff/pending``. This run
started from an empty folder at 8e8b3c3, which differs from 3cc7d49 only in that row.

The tile's ECO stage found setup at 19.4 ps and hold at 11.2 ps and nothing to repair. The top's
found setup at 26.3 ps and hold at -4.6 ps in the flow's timing, put a buffer before four tile
clock pins, repaired hold with buffers only and slew behind it, and routed the 3,930 touched
nets.

=====================  ================================================  ==========================
check                  tile                                              top
=====================  ================================================  ==========================
sign-off               SIGNOFF PASS, 27 checks, lock included            SIGNOFF PASS, 30 checks,
                                                                         lock, levels, goals and
                                                                         rebuilt included
slack                  setup +25.1 ps at SS, hold +10.4 ps at FF         setup +38.5 ps, hold
                                                                         +12.8 ps
ir, at the virus       0.11% VDD, 0.11% VSS (limit 0.5%)                 0.79% VDD, 0.74% VSS
                                                                         (limit 1.9%)
drc                    no rule beyond those of stock blocks              the same, 460 of 2,296
                                                                         windows
mutants                30 of 30, 20 of 20                                29 of 30, 20 of 20; the
                                                                         survivor is 19, which
                                                                         the invariant proofs
                                                                         cover
coverage               100% of lines and branches                        100% of lines, 99.4% of
                                                                         branches
power                  2.91 mW (release 1.0: 6.35 mW)                    38.6 mW (68.6 mW), goal at
                                                                         most 55 mW
cells                  16,352 synthesized, 20,718 placed with taps       17,449 synthesized,
                                                                         41,243 placed with taps
=====================  ================================================  ==========================

The project's scripts on the same layouts:

=================  ================================================================================
script             result
=================  ================================================================================
top-scan           pass: 16 chains, 7,695 shift cycles
flat-timing        pass in all six runs: setup at SS +20.0 ps inside tiles, +45.4 ps in the top,
                   +40.2 ps across the edges; hold at FF +11.2, +15.3 and +14.5 ps (across, in shift)
skew               pass: tile 40.0 ps SS, 21.9 ps FF; hierarchy 96.9 ps SS, 61.3 ps FF (limit 100);
                   above release 1.0's 77.8 ps, listed in ``signoff/pending``
ir-map             pass: 1.03% VDD and 0.92% VSS at 1.25 times the virus, each copy at its own
                   power in the top (4.117 to 4.127 mW) and the tile at ``u_tile0``'s activity;
                   release 1.0 gave 1.30% and 1.03%
xcheck             pass at both levels
vt-share           pass: no SLVT cell at either level
channels           pass: 11.448 um south, 11.352 um west
invariants         pass: ``entries_apart`` in 61 s, then the eight store-count proofs in 81 to
                   278 s
invariants-bad     pass: each of the nine proofs fails on its RTL copy without the rule
workload-power     pass: the virus draws 47.7 mW, the most; then reset 44.7, credits 41.3,
                   throughput 41.1, random 36.1 mW, the rest below; ``latency`` 22.4 mW, 47.0% of
                   the virus (limit 60%); every window at 943.00 ps
cells              pass: 8 x 20,718 + 41,243 = 206,987 placed cells (limit 224,000), of which
                   9,961 hold buffers (release 1.0: 239,687 and 38,617)
=================  ================================================================================

``make handoff`` (run ``handoff_4``) wrote the hand-off and read it back in every mode at both
corners: every port group within 3.4 ps of sign-off or below it, the AXI4-Lite inputs up to
140.6 ps pessimistic at SS, as in ``handoff_3``.

The check lines and notes of both sign-off runs are in ``excerpts/release_5_ni_tile.txt`` and
``excerpts/release_5_amethyst_ni.txt``. The pictures of the combined IR map in ``doc/pictures``
come from this run's ``build/ir``. The routed top's picture stays that of ``release_4``, whose
DEF this run repeats.

What stays open at this release: the skew across the hierarchy (96.9 ps against release 1.0's
77.8 ps, in ``signoff/pending``), the power review's payload check, which fails on the tiles'
``next_tag`` fields (``amethyst_ni_review_checks.rst``, not part of ``make signoff``), and the
items under Open in the README.
