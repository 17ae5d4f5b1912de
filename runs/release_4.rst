Release run release_4
=====================

``make signoff SIGNOFF_OPTIONS=--record`` on a clean clone of commit 9c0d906 in
``/work/release11``, with ``build`` linked to an empty folder, rebuilt both levels from their RTL
to GDS, each through its ECO stage, ran the whole sign-off of each, and then the project's
scripts on the routed layouts, three at a time. It took 122 minutes and ended with status
2. Both sign-off runs end in SIGNOFF PASS. Every project script passes except two. Three of the
nine invariant proofs were not decided within their hour (below), and ``ir-map`` failed on its
own premise: it analyses every tile copy at the power of the tile
testbench's virus (2.99 mW in its run), and it failed because the copies draw 4.12 to 4.13 mW in
the top's virus. Release 1.0's tile virus drew more than its copies, so the check held there.
The script now scales the drops to the busiest copy instead (commit after 9c0d906, with no input
of the layouts or of sign-off changed), and run on this run's analysis folders it passes with
the figures below. The figures replace those of ``release_3`` in ``signoff.csv``, and the check
lines are in ``excerpts/release_4_ni_tile.txt`` and ``excerpts/release_4_amethyst_ni.txt``.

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
mutants                30 of 30, 20 of 20                                29 of 30, 20 of 20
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
ir-map             fail on its premise (above); with the scaling, 1.24% VDD and 1.12% VSS at 1.25
                   times the virus, the tile's drops scaled by 1.380 and the top's by 1.240; VSS
                   lies above release 1.0's 1.03% and is listed in ``signoff/pending``
xcheck             pass at both levels
vt-share           pass: no SLVT cell at either level
channels           pass: 11.448 um south, 11.352 um west
invariants         fail: the proof that the two issue ports never take one entry and five of the
                   eight store-count proofs (threads 1, 2, 3, 5 and 6, in 465 to 2,416 s) pass;
                   threads 0, 4 and 7 end undecided at the solver's 3,600 s limit, which counts as
                   a failure. The run shared the machine with the workload and flat sessions
invariants-bad     pass: each of the nine proofs fails on its RTL copy without the rule
workload-power     pass: the virus draws 47.7 mW, the most; then reset 44.7, credits 41.3,
                   throughput 41.1, random 36.1 mW, the rest below; ``latency`` 22.4 mW, 47.0% of
                   the virus (limit 60%); every window at 943.00 ps
cells              pass: 8 x 20,718 + 41,243 = 206,987 placed cells (limit 224,000), of which
                   9,961 hold buffers (release 1.0: 239,687 and 38,617)
=================  ================================================================================

``make handoff`` on the same clone (run ``handoff_3``, 105 s) wrote the hand-off and read it
back: every port group within 3.4 ps of sign-off or below it, the AXI4-Lite inputs up to 141 ps
pessimistic at SS.

Release 1.1 is not declared at 9c0d906, because three invariant proofs were undecided and
``ir-map`` failed there, and a clean run of the commit that carries the fixed script was not made
in this session. The three undecided proofs were started again on this run's models with a limit
of 7,000 s, outside ``make``; none was decided after 50 minutes, when the session ended its runs.
