Release run release_10 (release 1.6)
====================================

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean clone of commit 374b7d0 in
``/work/release16``, with ``build`` linked to an empty folder. It built the tile and the top from
``rtl/`` with their repair stages, signed off both levels and ran the project's scripts on the
routed levels. The tile ended in SIGNOFF PASS. The top's run was stopped in its DRC check, after
every other check had reported, because two checks had failed in a way that a commit could mend
without touching a layout. Its ``rebuilt`` check failed because the committed tile timing views were
still release 1.5's, and its gate-level check failed on the locked bench's fault (below), which no
pending row named yet. Commit b59857e added the new views and that row. The clone was brought to it
(later to 5a821bb, which only moves two workload windows), and the top's sign-off ran again on the
same layouts (``--out build/signoff/amethyst_ni_b``). That run was killed by the kernel for want of
memory in its DRC check, with two project scripts and the proofs beside it. Its DRC ran once more
alone (``--only drc``, ``build/signoff/amethyst_ni_drc``). No run of the top reached its goals,
levels and record checks or printed its figure line, so the top's figures below are read from the
reports of those runs.

Sign-off
--------

=====================  ==========================================  ==========================================
check                  tile (``ni_tile``)                          top (``amethyst_ni``)
=====================  ==========================================  ==========================================
verdict                SIGNOFF PASS, 27 checks, lock included      not complete; bench, coverage, mutants
                                                                   and gatesim open on the bench fault, 
                                                                   every other check that ran passed
slack                  setup +18.7 ps at SS, hold +9.3 ps at FF    setup +11.0 ps at SS, hold +15.0 ps at FF
                                                                   (the timing reports' worst paths)
power, at the virus    2.9591 mW                                   39.82 mW (16.148 mW of the top's own
                                                                   instances and 8 x 2.9591 mW)
ir, at the virus       0.16%                                       0.90% VDD, 0.67% VSS
mutants                29 of 30, 19 of 20                          open; 29 of 30, 20 of 20 with the bench
                                                                   copy (``make bench-hold-checks``)
coverage               100% of lines and branches                  open; 100% of lines, 99.4% of branches
                                                                   with the bench copy
bench                  1.0 loads and 0.5 stores per cycle          2.0 flits per cycle each way, 6 cycles
drc                    clean in the judged rules                   not judged: the first run had read
                                                                   139 of its 460 windows when it was
                                                                   stopped; the third run was stopped
                                                                   after 6, at about two minutes a window
cells                  16,408 synthesized, 20,337 placed           44,991 placed (``make cells``)
=====================  ==========================================  ==========================================

The locked top bench's reset test stops with "traffic did not drain" (record "amethyst_ni: the
locked top bench's reset test stops on a held ejection port"), in the bench check, in the coverage
and mutants checks, which run it first, and in three gate-level runs of it. The other 14 bench
runs and 23 gate-level runs pass.

Project scripts
---------------

=============================  ==========================================================================
script                         result
=============================  ==========================================================================
``make flat-timing``           FAIL: setup at SS in func and capture, top group -2.4 ps (port 0's response
                               buffer read pointer to tile 1's link register); inside tiles +15.1 ps,
                               across +10.0 ps; hold at FF inside +9.7 ps, top +15.3 ps, across +28.7 ps;
                               shift passes
``make skew``                  PASS: 80.6 ps SS and 57.2 ps FF across the hierarchy, tile 42.8 ps SS and
                               23.1 ps FF
``make ir-map``                FAIL: not reached; the locked tile activity bench stops with "the window
                               is not in the steady virus traffic" (6 idle cycles between the tile's
                               flits against its limit of 3), so the tile's virus activity is not written
``make workload-power``        PASS at 5a821bb: virus 48.77 mW the most, ``latency`` 23.36 mW, 47.9%
``make cells``                 PASS: 8 x 21,334 + 44,991 = 215,663 placed cells, limit 224,000
``make ready-path``            PASS: +90.5 ps into ``core_req_ready``, +179.6 ps through a grant
``make pins-compare``          PASS: both levels' pins and the tile's LEF equal release 1.4's
``make top-scan``              PASS: 16 chains, 7,701 cycles
``make spares``, spares-bad    PASS: tile 25 groups, worst 16.20 um; top 120 groups, worst 23.11 um
``make vt-share``              PASS: 0% SLVT at both levels
``make channels``              PASS: 11.448 um south, 11.352 um west
``make xcheck``                PASS at both levels
``make review-checks``         PASS
``make entry31``               PASS: induction proved, search to 48 steps passes, every copy fails
``make mutant-proofs``         PASS
``make invariants``            PASS: every invariant proved, every faulty copy fails
=============================  ==========================================================================

The flat-timing miss lies inside the top, on the ejection side that release 1.6 did not change. The
top's repair stage estimated -22.8 ps after its repairs in this build, and sign-off's slack check
passes the same layout at +11.0 ps, so the two analyses differ on this path by about 13 ps. No
attempt to mend it was made in this release (``signoff/pending``).

``make workload-power`` failed first: release 1.6's timing moved the credits workload out of its
window and left reset no steady stretch of 160 cycles. Commit 5a821bb moves credits to the middle
of its steady starts and gives reset 120 cycles (``make workload-windows`` then passes), and the
target ran again on the clone.

The tile's activity bench is locked. With the corner's rules in the tile bench, a tile that shares
its port with three others sends a store's head and tail back to back and then waits six cycles,
which is what the block does, but the bench allows at most three idle cycles between flits, so no
window of the tile's virus run passes it. The hand-off therefore carries the block's virus activity
alone.

Not run or not finished for this release: the top's DRC (above), ``make drc-seeds`` and ``make
drc-draws``, and the top's goals, levels and record checks. The top's second run and two copies of
the workload scripts ran beside each other and used up the memory once; a third DRC run alone at
three jobs read about one window in two minutes beside the remaining scripts and was stopped.

``make handoff HANDOFF_ACTIVITY=build/ir/amethyst_ni_virus.saif`` on the clone at 5a821bb took
179 s and ended with status 0 (``handoff_9``): every port group read back within 2.5 ps of
sign-off or below it, and the AXI4-Lite inputs up to 132.5 ps more pessimistic at SS.
``make ci`` passed on a clean clone of 374b7d0 with an empty HOME in 5,427 s, beside the release
run.
