Release run release_7 (release 1.3)
===================================

``make signoff SIGNOFF_OPTIONS=--record`` on a clean clone of commit b985853 in ``/work/release13``,
with ``build`` linked to an empty folder, built the tile and the top from ``rtl/`` to GDS with their
spare groups and repair stages, signed off ``ni_tile`` and ``amethyst_ni``, and ran the project's
scripts on the routed levels, three at a time. It took 99 minutes (5,932 s) and ended with status 0.
``make handoff`` on the same clone then took 103 s and ended with status 0 (run ``handoff_6``).
Both sign-off runs end in SIGNOFF PASS and every project script passes, so commit b985853 is
release 1.3.

The routed DEFs equal those of the working builds at the same settings (``tile_2`` and the top of
``build/top-dev``) byte for byte, and the GDS files differ only in the time stamps of their library
and structure records, which a record-by-record comparison showed.

Sign-off
--------

=====================  ==========================================  ==========================================
check                  tile (``ni_tile``)                          top (``amethyst_ni``)
=====================  ==========================================  ==========================================
verdict                SIGNOFF PASS, 27 checks, lock included      SIGNOFF PASS, 30 checks, lock, levels and
                                                                   rebuilt included
slack                  setup +24.6 ps at SS, hold +9.0 ps at FF    setup +33.9 ps, hold +14.9 ps
                       (release 1.2: +27.2, +10.4)                 (release 1.2: +38.5, +12.8)
power, at the virus    2.9522 mW (release 1.2: 2.9114, +1.4%)      39.724 mW (release 1.2: 38.601, +2.9%)
ir, at the virus       0.15% VDD, 0.16% VSS (limit 0.5%)           0.86% VDD, 0.78% VSS (limit 1.9%)
mutants                30 of 30, 20 of 20 with the extra benches   29 of 30, 20 of 20; survivor 19, which
                                                                   the store-count proofs exclude
coverage               100% of lines and branches                  100% of lines, 99.4% of branches
cells                  16,265 synthesized, 21,048 placed with      17,438 synthesized, 43,709 placed with
                       taps and 250 spares                         taps and 1,200 spares
drc                    36 of 64 windows, nothing judged            460 of 2,296 windows, nothing judged
=====================  ==========================================  ==========================================

The top's power rose by 1.12 mW. The tiles draw 0.33 mW more in all (their trees have 627 buffers
against release 1.2's 603), and the top's own cells 0.81 mW more, 0.54 mW of it in hold buffers:
the repair stage raised every tile twice and 15 latches and leaves once by the clock balance rule,
and repaired the hold that this took from the tiles' core inputs with 1,524 buffers. The spares and
their ties add nothing measurable (leakage of 0.03 uW a tile and 0.15 uW at the top).

Before and after
----------------

=======================================  ====================  ====================
figure                                   release 1.2           release 1.3
                                         (``release_6``)       (``release_7``)
=======================================  ====================  ====================
tile setup SS, hold FF (sign-off)        +27.2, +10.4 ps       +24.6, +9.0 ps
top setup SS, hold FF (sign-off)         +38.5, +12.8 ps       +33.9, +14.9 ps
skew across the hierarchy, SS and FF     96.9, 61.3 ps         81.5, 54.5 ps
tile skew, SS and FF                     39.8, 21.9 ps         46.1, 27.7 ps
tile power at the virus                  2.9114 mW             2.9522 mW
block power at the virus                 38.601 mW             39.724 mW
spares and ties, leakage at TT           none                  0.03 uW a tile,
                                                               0.15 uW at the top
IR, tile and top added at 1.25 x         1.03% VDD, 0.92% VSS  1.11% VDD, 1.01% VSS
placed cells, tile and top               20,879 and 41,243     21,048 and 43,709
block placed cells                       208,275               212,093
hold buffers, tile and top               638 and 4,857         639 and 6,207
clock buffers, tile and top              603 and 965           627 and 1,024
spare groups and cells, tile and top     none                  25 and 250, 120 and
                                                               1,200
=======================================  ====================  ====================

Project scripts
---------------

=================  ================================================================================
script             result
=================  ================================================================================
tile-scan          pass: four chains of 1,554, 1,554, 1,554 and 1,555 flops
top-scan           pass: 16 chains, 7,695 shift cycles
flat-timing        pass in all six runs: setup at SS +26.1 ps inside tiles, +24.2 ps in the top,
                   +30.0 ps across; hold at FF +11.0, +15.3 and +22.2 ps (across, in shift)
skew               pass: tile 46.1 ps SS, 27.7 ps FF (limit 80); hierarchy 81.5 ps SS, 54.5 ps FF
                   (limit 100, target 85, release 1.2: 96.9 and 61.3)
ir-map             pass: 1.11% VDD and 1.01% VSS at 1.25 times the virus, each copy at its own
                   power (release 1.2: 1.03% and 0.92%)
xcheck             pass at both levels
review-checks      pass: idle flit; payload registers known after reset, 182 of 182 in the tile and
                   1,530 of 1,530 at the top; ``acquire_result`` reported unknown, as specified
vt-share           pass: no SLVT cell at either level
channels           pass: 11.448 um south, 11.352 um west
spares             pass: tile 25 complete groups, 250 of 21,048 placed cells (1.19%), worst cell
                   16.20 um from a group; top 120 groups, 1,200 of 43,709 (2.75%), worst 23.06 um
spares-bad         pass: the check fails on the tile without group 0's NAND2 ("incomplete group 0:
                   no nand2") and with ``spare_0_and2 A`` floating
invariants         pass: ``entries_apart`` and the eight store-count proofs
invariants-bad     pass: each of the nine proofs fails on its RTL copy without the rule
mutant-proofs      pass: ``grant_slot`` proved, and fails on its copy without the rule
workload-power     pass: the virus draws 48.81 mW, the most (release 1.2: 47.66); then reset 45.5,
                   credits 42.3, throughput 42.1, random 37.0 mW; ``latency`` 23.3 mW, 47.8% of the
                   virus (limit 60%)
cells              pass: 8 x 21,048 + 43,709 = 212,093 placed cells (limit 224,000)
=================  ================================================================================

The clock stage of the top raised all eight tiles in two rounds (16 BUFx2 ahead of their pin
buffers), six lockup latches and nine leaves, and kept every latch buffer::

    Clock groups: 789, earliest 601.9 ps, latest clknet_leaf_0__08836_ 698.6 ps, reference 698.6 ps at the slow corner, 21 to raise
    Clock groups: 789, earliest 625.5 ps, latest clknet_leaf_0__08836_ 697.5 ps, reference 698.6 ps at the slow corner, 10 to raise
    Clock groups: 789, earliest 646.6 ps, latest clknet_leaf_0__08836_ 697.5 ps, reference 698.6 ps at the slow corner, 0 to raise
    clock_skew level=flat corner=SS clock_pins=57778 skew_ps=81.5 limit_ps=100 min_ps=635.4 min_pin=g_port[0].u_injection.mesh_flit[118]$_DFFE_PP_/CLK max_ps=717.0 max_pin=u_tile6/u_tracking_table.g_entry[10].owner_thread[0]$_DFF_P_/CLK

The skew counts 57,778 clock pins, 320 of them the tied-off spare flops' clocks, which carry no
arrival and set neither end. The tile's own 46.1 ps stays above release 1.2's 39.8 ps
(``runs/amethyst_ni_spares_r13.rst``).

``make handoff`` (run ``handoff_6``) wrote the hand-off and read it back in every mode at both
corners: every port group within 5 ps of sign-off or below it, the AXI4-Lite inputs up to 110.8 ps
pessimistic (``handoff_5``: 140.6 ps).

The check lines and notes of both sign-off runs are in ``excerpts/release_7_ni_tile.txt`` and
``excerpts/release_7_amethyst_ni.txt``, and ``runs/signoff.csv`` holds the rows that the run
recorded. The IR pictures in ``doc/pictures`` are this run's ``build/ir`` maps, and the routed and
spare pictures were drawn from its DEFs.
