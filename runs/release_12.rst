Release run release_12 (release 1.6)
====================================

Runs ``release_10`` and ``release_11`` left the top of release 1.6 in SIGNOFF OPEN on two locked
files: the top bench's reset test kept a port's ejection hold after it set the hold's percentage
back to 0 ("traffic did not drain"), and the tile activity wrapper rejected the tile's real virus
window (at most 3 idle cycles between flits, where a tile that shares its port waits 6). The lock
now holds mended copies of both. Commit 8272560 copies them into ``tb/``, 1572a46 removes the
pending rows under which nothing fails any more and gives ``make ir-map`` and ``make handoff`` the
tile's own virus activity again, 5ce44ae and 038003c take the stand-in configuration and ``make
bench-hold`` out of the build, and 7bc9049 makes the block's store-rate bench draw its home
latencies so that the stores' round trip at the tile reaches ``TRACK_DEPTH`` - 8 = 24 cycles
(``runs/amethyst_ni_store_rate.rst``).

``make signoff SIGNOFF_OPTIONS=--record`` then ran once on a clean clone of 7bc9049 in
``/work/release17``, with ``build`` linked to an empty folder, from 22:38 to 00:52 (2 h 14 min). It
synthesized and laid out the tile and the top from ``rtl/``, ran each level's repair stage (the
tile's found nothing to repair; the top's ran three passes, -3.01, +3.27 and +8.00 ps in the flow's
extraction, and a fourth found nothing), signed off both levels, wrote the boundary parasitics and
ran the project's scripts on the routed levels, three at a time. The target ended with status 0:
both levels in SIGNOFF PASS and every script passing.

The layouts are those of ``release_11``. The final DEFs and netlists of both levels have the same
SHA-256 as that run's, and each level's GDS has the same geometry (KLayout's layout compare) and
differs only in the dates in its header. The flow's stage logs show the place-and-route stages
ending in seconds each (the tile's detailed route in 6 s), with the same results.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - check
     - tile (``ni_tile``)
     - top (``amethyst_ni``)
   * - verdict
     - SIGNOFF PASS, 27 checks, lock included
     - SIGNOFF PASS, 30 checks, lock and rebuilt included
   * - slack
     - setup +18.7 ps at SS, hold +9.3 ps at FF
     - setup +16.9 ps at SS, hold +15.0 ps at FF
   * - power, at the virus
     - 2.9591 mW
     - 40.04 mW
   * - ir, at the virus
     - 0.16% VDD, 0.13% VSS
     - 0.90% VDD, 0.67% VSS
   * - mutants
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20 (survivor 19, a store count bit, as in release 1.5)
   * - coverage
     - 100% of lines and branches
     - 100% of lines; 99.4% of branches by the main bench alone, 99.7% with the extra benches
       (``rtl/ni_top_config.sv`` line 197 not reached)
   * - bench
     - 15 runs pass; 1.0 loads and 0.5 stores per cycle
     - 15 runs pass, the reset test included; 2.0 flits per cycle each way, 6 cycles
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - drc
     - clean in the judged rules, 36 of 64 windows
     - clean in the judged rules, 460 of 2,296 windows
   * - levels, goals
     - goals pass
     - pass (power 40.04 mW against 55 mW, die area, 271.47 Gb/s each way, 6 cycles)
   * - cells
     - 16,408 synthesized, 20,337 placed
     - 17,585 synthesized; 45,555 placed by ``make cells``

The record check wrote the figures to ``runs/signoff.csv``, which they left unchanged. The check
lines are in ``runs/excerpts/release_12_ni_tile.txt`` and ``runs/excerpts/release_12_amethyst_ni.txt``.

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
``make ir-map``                PASS: 1.17% VDD (8.19 mV, ``clkbuf_leaf_21_clk``) and 0.86% VSS (6.00 mV,
                               ``leaf_clock_17086``) at 1.25 times the virus power; the tile at its own
                               virus 3.043 mW, 0.16% VDD and 0.14% VSS at 1 x; tile copies 4.161 to
                               4.171 mW in the block's virus
``make virus-activity``        both files written (the block's and the tile's own), each wrapper
                               ending in ``activity: PASS``
``make workload-power``        PASS: virus 48.99 mW the most, ``latency`` 23.57 mW, 48.1%
``make cells``                 PASS: 8 x 21,334 + 45,555 = 216,227 placed cells, limit 224,000
``make top-scan``              PASS: 16 chains, 7,701 cycles
``make pins-compare``          PASS: both levels' pins and the tile's LEF equal release 1.4's
``make spares``, spares-bad    PASS: tile 25 groups, worst 16.20 um; top 120 groups, worst 23.11 um;
                               both broken copies fail
``make vt-share``              PASS: 0% SLVT at both levels
``make channels``              PASS: 11.448 um south, 11.352 um west
``make xcheck``                PASS at both levels
``make review-checks``         PASS
``make ready-path``            PASS: +90.5 ps into ``core_req_ready``, +179.6 ps through a grant
``make invariants``            PASS: every invariant proved, every faulty copy fails
``make mutant-proofs``         PASS
``make entry31``               PASS: induction proved, the search passes, every faulty copy fails
=============================  ==========================================================================

Not in the target and run on ``/work/main`` at the commits named: ``make store-rate`` and ``make
store-rate-bad`` at 7bc9049, ``make tile-errors`` at 7bc9049, ``make mutant-answers-r16`` at
d52d373, ``make model`` at ff8f5b3 (2 models pass, 9 variants fail as expected), and the top's
function checks alone (lock, design, bench, coverage, mutants) at 7bc9049,
which passed before the release run reached the top. The DRC draws of seeds 2 to 5 and ``make
drc-draws`` were not run again: they passed in ``release_11`` on the same geometry.

Hand-off
--------

``make handoff`` on the clone at 7bc9049 (``handoff_11``) took 140 s and ended with status 0. Every
port group read back within 2.4 ps of sign-off or below it, and the AXI4-Lite inputs 132.5 ps more
pessimistic at SS, as in ``handoff_10``. The constraints written for the chip equal
``handoff_10``'s, so the reference registers and the mean clk arrival (608.1 ps at SS, 335.1 ps at
FF) are unchanged. The hand-off carries both virus activity files, the block's and the tile's.

CI
--

``bash .ci/run`` with an empty HOME passed on a clean clone of 02b87bb in 3,051 s, beside the
release run, and on a clean clone of ff8f5b3 (the README and integration notes of this run) in
2,903 s, beside ``make model``.
