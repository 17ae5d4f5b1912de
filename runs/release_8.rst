Release run release_8 (release 1.4)
===================================

``make signoff SIGNOFF_OPTIONS=--record`` on a clean clone of commit 78cf914 in ``/work/release14``,
with ``build`` linked to an empty folder, built release 1.3's tile and top from ``rtl/`` with their
repair stages, held them to release_7's checksums (``make release-1.3-layouts``: the four DEF and
netlist files OK), applied ``eco/`` to a copy of the RTL and benches, made ECO 2 on copies of both
routed databases, signed off ``ni_tile_eco2`` and ``amethyst_ni_eco2``, and ran the project's
scripts on the edited levels, three at a time. It took 95 minutes (5,690 s) and ended
with status 0. ``make handoff`` on the same clone then took 88 s and ended with
status 0 (run ``handoff_7``). ``make eco2-drc-seeds`` and ``make eco2-drc-windows``
ran on the same clone after it.

The edit stages printed the same cells, distances and nets as the trial runs of
``runs/amethyst_ni_eco2.rst``, and the edited DEFs and netlists equal the trial's byte for byte.
``make eco2-nets`` on the same clone gave the new nets' lengths and slacks of the specification's
table (worst through the new cones: setup +387.3 ps in the tile and +65.0 ps at the top, hold
+57.3 ps and +115.2 ps).

Sign-off
--------

=====================  ==========================================  ==========================================
check                  tile (``ni_tile_eco2``)                     top (``amethyst_ni_eco2``)
=====================  ==========================================  ==========================================
verdict                SIGNOFF PASS, 28 checks, lock and frozen    SIGNOFF PASS, 31 checks, lock, frozen,
                       included                                    levels, rebuilt and goals included
frozen                 base layers, pins, pin order, outline,      base layers, pins, pin order, outline,
                       ports, M6 to M9 and V5 to V8 unchanged      ports, M5 to M9 and V4 to V8 unchanged
cells                  added, removed, moved, resized 0; 27 nets   added, removed, moved, resized 0; 6 nets
                       routed again                                routed again
equiv, rtl             pass against the patched RTL                pass against the patched RTL
slack                  setup +23.9 ps at SS, hold +9.0 ps at FF    setup +33.9 ps, hold +14.9 ps
                       (release 1.3: +24.6, +9.0)                  (release 1.3: +33.9, +14.9)
power, at the virus    2.9528 mW (release 1.3: 2.9522)             39.73 mW (release 1.3: 39.724, +0.02%)
ir, at the virus       0.15% VDD, 0.16% VSS                        0.86% VDD, 0.78% VSS
mutants                30 of 30, 20 of 20                          29 of 30, 20 of 20; survivor 19, as in
                                                                   release 1.3
coverage               100% of lines and branches                  100% of lines, 99.7% of branches
drc                    36 of 64 windows, nothing judged            460 of 2,296 windows, nothing judged
=====================  ==========================================  ==========================================

The tile's setup fell by 0.7 ps. Its worst path is not one of the new cones, whose worst is
+387.3 ps, but runs beside wires that were routed again. The default draws hold three mutants in
the changed cones, all caught: tile 17 and 92 (``head_store``'s load and acquire terms, by the
patched ``errors`` run) and top 10 (``respond`` in ``lock_error``, by ``reset_cdc``).

Before and after
----------------

=======================================  ====================  ====================
figure                                   release 1.3           release 1.4
                                         (``release_7``)       (``release_8``)
=======================================  ====================  ====================
tile setup SS, hold FF (sign-off)        +24.6, +9.0 ps        +23.9, +9.0 ps
top setup SS, hold FF (sign-off)         +33.9, +14.9 ps       +33.9, +14.9 ps
skew across the hierarchy, SS and FF     81.5, 54.5 ps         81.5, 54.5 ps
tile skew, SS and FF                     46.1, 27.7 ps         46.1, 27.7 ps
tile power at the virus                  2.9522 mW             2.9528 mW
block power at the virus                 39.724 mW             39.73 mW
IR, tile and top added at 1.25 x         1.11% VDD, 1.01% VSS  1.11% VDD, 1.01% VSS
placed cells, block                      212,093               212,093
complete spare groups, tile and top      25 and 120            22 and 119
=======================================  ====================  ====================

DRC of the changed shapes
-------------------------

``make eco2-drc-seeds`` ran sign-off's drc on the same clone with the tile's seed 22 (230 s) and
the top's seed 31 (1,846 s), both passing, and ``make eco2-drc-windows`` then found every shape
that ``make mask-diff`` counts as changed in a window of a run that was read::

    # 72 windows in 2 runs against build/eco/masks/ni_tile_changes.gds, 0 without M2 and M3 not located
    drc_windows: PASS, 464 changed shapes, 0 not in any window read
    # 920 windows in 2 runs against build/eco/masks/amethyst_ni_changes.gds, 296 without M2 and M3 not located
    drc_windows: PASS, 130 changed shapes, 0 not in any window read

In the tile the default draw's windows 11, 13, 14 and 25 and seed 22's windows 9 and 21 hold the
changes, and the default draw alone leaves 97 shapes around group 23 unread. At the top the
default draw's windows 34, 43 and 51 already hold all 130, and seed 31 draws the same three, so
its run reads them again and adds nothing for them. The script cannot locate the 296 top windows
that hold no M2 or M3 shape, and credits them with nothing; where they lie was not looked at. The default draws' markers differ
from release_7's in one unjudged stock rule, M4.S.5, by four in each level: at (54.85 to 55.00,
54.94 to 55.63) um in the tile, and at the same place of the tile copy ``u_tile3`` at the top.

Project scripts
---------------

=================  ================================================================================
script             result
=================  ================================================================================
tile-eco2-scan     pass: four chains of 1,554, 1,554, 1,554 and 1,555 flops, release 1.3's chains
top-scan           pass: 16 chains, 7,695 shift cycles
flat-timing        pass in all six runs: setup at SS +26.1 ps inside tiles, +24.2 ps in the top,
                   +30.0 ps across; hold at FF +11.0, +15.3 and +22.2 ps (across, in shift)
skew               pass: tile 46.1 ps SS, 27.7 ps FF; hierarchy 81.5 ps SS, 54.5 ps FF, as release
                   1.3
ir-map             pass: 1.11% VDD and 1.01% VSS at 1.25 times the virus, as release 1.3
xcheck             pass at both levels, on the patched RTL
review-checks      pass: the tile's idle flit, and the payload registers of both levels
vt-share           pass: 0% SLVT at both levels
channels           pass: 11.448 um south, 11.352 um west
spares             pass: tile groups 13, 18 and 23 used (11 cells), 22 complete, 239 unused cells
                   (1.14%), reach 23.68 um; top group 26 used (2 cells), 119 complete, 1,198 unused
                   (2.74%), 476 logic cells beyond 25 um of the complete groups left, worst 33.51 um
spares-bad         pass: both broken copies fail as they must
invariants         pass: entries_apart and the eight store-count proofs, on the patched RTL
invariants-bad     pass
mutant-proofs      pass: grant_slot proved, its broken copy fails
workload-power     pass: virus 48.823 mW the most (release 1.3: 48.81), latency 23.348 mW, 47.8%
cells              pass: 212,093 placed cells (limit 224,000)
mask-diff          pass: tile M2 to M4, V1 to V3 and one V4 shape; top M2 to M4 and V1 to V3
=================  ================================================================================

Not run
-------

The release run does not run ``make entry31``, whose bench runs and search fail on this RTL as a
listed miss (``signoff/pending``), nor the mutants of further seeds at the top.
