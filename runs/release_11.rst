Release run release_11 (release 1.6)
====================================

Run ``release_10`` left the top's flat timing at -2.4 ps of setup at SS, on a path inside the top
from port 0's response buffer read pointer to tile 1's link register, where sign-off's own slack
check read +11.0 ps on the same layout. The top's repair stage had repaired that layout once. Its
log read -23.1 ps before the repair and -22.8 ps after it, both on estimated wires, and the flow's
extraction of the result read -3.01 ps (``6_finish.rpt``). So the flat figure was the flow's
extraction, which sign-off's extraction reads about 13 ps better on this path, and the stage had
stopped short of its own 5 ps margin because it never saw its result extracted.

The stage was therefore made to run again on its own finished database until a pass finds nothing
to repair (``flow/eco.mk``, ``top-eco``, at most five passes). We ran the extra passes by hand on
the routed top of ``release_10`` in its clone (``/work/release16``, build in
``/var/cache/amethyst-release16-build``), with the stage's own settings at four threads, then
brought the clone to commit 637c574, whose ``make top-eco`` found nothing to repair.

.. list-table::
   :header-rows: 1
   :widths: 8 24 44 24

   * - pass
     - before, extracted
     - repairs
     - after, the flow's extraction
   * - 1
     - -23.1 ps (``release_10``)
     - 13 tile, 8 latch and 62 leaf clock buffers, 84 cells sized, 1,550 hold buffers
     - -3.01 ps
   * - 2
     - -3.0 ps
     - 1 latch clock buffer, 9 cells sized, 72 hold buffers
     - +3.27 ps
   * - 3
     - +3.3 ps
     - setup sizing, 485 hold buffers
     - +8.00 ps
   * - 4
     - +8.0 ps
     - nothing to repair
     - unchanged

The top's instances went from 188,589 after the first pass to 189,117. The tile's layout is
``release_10``'s. Commits bfff415 to e60a4e5 then changed only scripts that read the layouts, the
pending list, the benches and the documents, and the clone followed them. The comment-only change
of ``flow/amethyst_ni/pdn.tcl`` at ddd33e3 was given its earlier date in the clone, so that make
did not rebuild the top from its floorplan. A clean ``make signoff`` at e60a4e5 runs the same
stages in one piece and, at the fixed thread counts, gives the same layouts; that is reasoned, not
run.

Sign-off
--------

The top's sign-off ran whole at bfff415 (``signoff run signoff/amethyst_ni.toml -j 8 --record``,
66 minutes, with the project's scripts beside it). The later commits change the top's store-rate
extra bench, which only its coverage and mutants checks run. Both checks stop on the locked bench's
reset test, and the stand-in run at 4e39ed0 (below) builds and passes the changed bench in both,
so the top's verdict at 4e39ed0 is reasoned to be the same; the top's run was not repeated. The tile's ran again at e60a4e5 on its
unchanged layout, because the tile bench gained a check of ``inj_flit`` while ``inj_valid`` is low
(``runs/mutants_r16.rst``).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - check
     - tile (``ni_tile``)
     - top (``amethyst_ni``)
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF OPEN, 26 passed; bench, coverage, mutants and gatesim open on the bench fault
   * - slack
     - setup +18.7 ps at SS, hold +9.3 ps at FF
     - setup +16.9 ps at SS, hold +15.0 ps at FF
   * - power, at the virus
     - 2.9591 mW
     - 40.04 mW (release 1.6 aim 40.13 mW)
   * - ir, at the virus
     - 0.16% VDD, 0.13% VSS
     - 0.90% VDD, 0.67% VSS
   * - mutants
     - 30 of 30, 20 of 20
     - open; 29 of 30 and 20 of 20, survivor 19 as in release 1.5, with the bench copy (``make bench-hold-checks``)
   * - coverage
     - 100% of lines and branches
     - open; 100% of lines and 99.4% of branches with the bench copy
   * - bench
     - 1.0 loads and 0.5 stores per cycle
     - 2.0 flits per cycle each way, 6 cycles
   * - drc
     - clean in the judged rules, 36 of 64 windows
     - clean in the judged rules, 460 of 2,296 windows
   * - levels, goals
     - goals pass
     - pass (power 40.04 mW against 55 mW, die area, 271.47 Gb/s each way, 6 cycles)
   * - cells
     - 16,408 synthesized, 20,337 placed
     - 17,585 synthesized; 45,555 placed by ``make cells``

``make bench-hold-checks`` gives the top's coverage and mutant figures with the copy of the
locked bench that clears the ejection hold. Its first run, at e60a4e5, failed the mutants check:
the store-rate bench's new check of the tile links read signals inside the block, which the
mutants check's build of the RTL does not keep, so the bench did not build. Commit 4e39ed0 compiles
that check only where the project's own targets define ``TILE_LINK_CHECK``, and the run at
4e39ed0 passed lock, design, bench, coverage and mutants (the figures above).

The locked top bench's reset test stops with "traffic did not drain" at cycle 4607, as in
``release_10``, in the bench check, in the coverage and mutants checks, which run it first, and in
the gate-level runs of it on the synthesized netlist from every start state. The other 14 bench runs
and 23 gate-level runs pass. The check lines are in ``runs/excerpts/release_11_amethyst_ni.txt``
and ``runs/excerpts/release_11_ni_tile.txt``.

Project scripts
---------------

=============================  ==========================================================================
script                         result
=============================  ==========================================================================
``make flat-timing``           PASS in every mode: setup at SS inside +15.1 ps, top +9.0 ps, across
                               +9.4 ps; hold at FF inside +9.7 ps, top +15.3 ps, across +37.8 ps
                               (shift +33.0 ps)
``make skew``                  PASS: 80.6 ps SS and 57.1 ps FF across the hierarchy, tile 42.8 ps SS and
                               23.1 ps FF
``make ir-map``                PASS: 1.17% VDD (8.19 mV, ``clkbuf_leaf_21_clk`` at (72.09, 101.79) um)
                               and 0.86% VSS (6.00 mV, ``leaf_clock_17086`` at (67.85, 78.84) um) at 1.25
                               times the virus power; tile copies 4.161 to 4.171 mW in the block's virus
``make workload-power``        PASS: virus 48.99 mW the most, ``latency`` 23.57 mW, 48.1%
``make cells``                 PASS: 8 x 21,334 + 45,555 = 216,227 placed cells, limit 224,000
``make top-scan``              PASS: 16 chains, 7,701 cycles
``make pins-compare``          PASS: both levels' pins and the tile's LEF equal release 1.4's
``make spares``, spares-bad    PASS: tile 25 groups, worst 16.20 um; top 120 groups, worst 23.11 um
``make vt-share``              PASS: 0% SLVT at both levels
``make channels``              PASS
``make xcheck``                PASS at both levels
``make review-checks``         PASS
``make mutant-answers-r16``    PASS (``runs/mutants_r16.rst``)
``make model``                 PASS: 2 models, 9 variants fail as expected (``runs/model_r16.rst``)
=============================  ==========================================================================

``make ir-map`` no longer reads the tile testbench's own virus activity, which the locked tile
activity wrapper rejects (a tile that shares its port waits six cycles between a store's pairs,
and the wrapper allows three). The combined map never used it, since it takes the busiest copy's
activity from the block's virus run, and the tile's first analysis now takes copy ``u_tile0``'s
from the same run. The tile's own virus activity file stays in ``signoff/pending``.

Not run again for this release, because the RTL and the tile's layout are ``release_10``'s: ``make
invariants``, ``make entry31``, ``make mutant-proofs`` and ``make ready-path`` (all passed in
``release_10``).

DRC of further draws
--------------------

The seeds' draws ran on the clone: the tile's seeds 2 to 5 (two jobs each), the top's seed 2 (six
jobs, 54 minutes) and then its seeds 3 to 5 side by side (five jobs each, about an hour). Every draw
passed. ``make drc-draws`` then passed: the tile's five draws read 60 of its 64 windows with M2 and
M3, and the top's five draws 678 of its 2,296 (29.5%), with no marker in a judged rule.

Hand-off
--------

``make handoff`` on the clone at aae0c10 (``handoff_10``) ended with status 0. Every port group
read back within 2.4 ps of sign-off or below it, and the AXI4-Lite inputs 132.5 ps more
pessimistic at SS, as in ``handoff_9``. The reference register for ``clk`` is
``g_link[2].u_link_register.credit_return``, early 568.39 ps and late 647.84 ps at SS, and
``g_injection[3].u_buffer.g_entry[2].request[53]``, 313.32 and 356.78 ps at FF. The hand-off
carries the block's virus activity file, which holds every tile copy's activity.

CI
--

``bash .ci/run`` with an empty HOME on a clean clone of 4e39ed0 passed in 2,681 s, beside the top's
DRC draw of seed 2 and the stand-in checks. A first CI run, on e60a4e5, was stopped when the
stand-in run found the store-rate bench's build fault. The later commits change documents,
records and pictures.
