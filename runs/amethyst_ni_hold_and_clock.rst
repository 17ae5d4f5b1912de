amethyst_ni: hold buffers and clock trees
=========================================

Release 1.0 (run ``release_3``) has 24,195 placed cells in each tile and 46,127 in the top, so
the block counts 8 x 24,195 + 46,127 = 239,687 against the estimate of about 224,000. Of the
tile's cells 3,633 are hold buffers, and the top has about 9,550 of its own. Three causes were
known from the earlier records. The scan chains are stitched by location before the clock tree
exists, so most shift links join flops on different leaves and carry the skew between them. Hold
is repaired with 10 ps in hand in the flow and again in the ECO stage, on top of the 8 ps
uncertainty. And the tile's tree is BUFx12 at every level, leaves included.

We changed one thing at a time, judged each on the tile at the clock tree, at route and after
the ECO stage, and then took what we kept to the top.

How the runs were made and measured
-----------------------------------

Every tile run started from a copy of the main build's synthesized netlist (16,691 cells) in its
own folder, as ``make tile-final`` and then ``make tile-eco`` with ``TILE_BUILD`` set to the
folder and ``THREADS=3``. Run ``base`` repeats release 1.0's settings and gives its figures
again exactly (24,195 cells, 3,633 hold buffers, setup +14.3 ps and hold +6.8 ps before the ECO
stage). Experiments that were not yet in the committed files took their settings from the make
command line.

Each stage database was timed in the flow's own session with the slow, fast and typical libraries
loaded, on the placement estimate at the clock tree and on the flow's extraction
(``6_final.spef``) after routing and after the ECO stage. The figures are:

* cells: placed instances without fill and decap cells, taps included;
* hold buffers: instances named ``hold*``, which only the hold repairs create;
* clock power: the ``Clock`` group of ``report_power`` at TT with the default activity, which
  compares trees and is not the virus power of sign-off;
* setup at SS and hold at FF: the worst slack of the flow's analysis;
* skew: the spread of rising clock arrival over the register clock pins at SS, without derates.

Sign-off figures come from ``signoff run ... --only timing,electrical -j 3`` on a copy of the
level's configuration whose ``[files]`` point at the experiment's folder. Skew across the
hierarchy comes from ``make skew-flat-SS`` with ``HIER_DIR`` and the netlists and SPEFs of the
experiment.

Tile
----

=====  ==========================================  =====================  =======  =====  =====  =====  =====
run    change                                      hold buffers (tree,    cells    clock  setup  hold   skew
                                                   route, after ECO)               mW     ps     ps     ps
=====  ==========================================  =====================  =======  =====  =====  =====  =====
base   release 1.0 settings                        2,058, 2,741, 3,633    24,195   3.94   14.3   12.2   31.2
c1     BUFx4, BUFx6f, BUFx8, BUFx12 below a        2,020, 2,656, 3,492    23,859   3.49   7.3    11.8   31.3
       BUFx12 root
c2     as c1 with BUFx2 and BUFx3 as well          2,336, 2,851, 3,739    24,101   3.44   7.8    11.7   36.5
s1     c1 and the scan links re-stitched by leaf   662, 988, 1,223        21,679   3.52   7.9    14.8   32.5
s2     s1 and the HB cells freed for every stage   379, 790, 790          21,377   3.73   19.7   10.7   45.5
s3     s1 and the HB cells freed for hold repair   352, 644, 1,025        21,481   3.51   9.7    14.1   32.1
       after the tree
s4     s3 and the derived hold margins             331, 581, 581          20,948   3.51   10.6   7.1    31.5
t1     the committed files (as s4)                 331, 581, 581          20,948   3.51   10.6   7.1    31.5
=====  ==========================================  =====================  =======  =====  =====  =====  =====

Setup, hold, clock power and skew are those after the ECO stage, on the flow's extraction. The
ECO stage of s2, s4 and t1 found nothing to repair. t1 was made from the committed files with no
setting on the command line and gave the same database as s4.

Clock tree sizing. With BUFx12 only at the root the tree builder took mostly BUFx6f (401
BUFx6f, 88 BUFx12, 70 BUFx8 and 4 BUFx4 for 563 buffers, against 469 BUFx12), and the tree's
power fell by 11%. The skew stayed within 40 ps, the tree builder's bound. BUFx2 and BUFx3 (c2)
saved 1% more power, raised the skew to 36.5 ps and cost 250 hold buffers, so we kept c1.

Scan links by leaf. ``flow/ni_tile/scan_leaf_order.tcl`` runs in the clock tree hook before the
repair. It reads the chain list, takes each run of flops that the list names in a row and that
are linked QN to SI, keeps the run's first and last flop, and puts the inner flops in order leaf
by leaf, nearest neighbour within a leaf. Chains keep their ports, ends, flops and lengths, and
the chain list is written again in the new order. Links within one leaf went from 1,181 to 5,475
of 6,213::

    Scan leaf order: 4 runs, 6213 links, 1181 within a leaf before and 5475 after

Hold endpoints at the tree fell from 1,728 to 371, and the flow's hold buffers at route from
2,656 to 988. The scan shift simulation (``make tile-scan``) passes on s1 and t1, four chains of
1,554, 1,554, 1,554 and 1,555 flops.

HB delay cells. HB1xp67, HB2xp67, HB3xp67 and HB4xp67 are characterized in the INVBUF
libraries of both thresholds at SS, FF and TT, which the flow reads. The platform bars them with
every other ``*xp*`` cell. Freeing them on the command line for every stage (s2) let placement
use HB1xp67 as port buffers (262 inputs, 22 outputs) and in setup repair, which changed the
placement, and the tree came out with 45.5 ps of skew. The clock tree hook now frees them only
for its hold repair (s3), which took the tree's hold buffers from 662 to 352. The ECO stage
reads no list of barred cells, so it already used HB1xp67 and HB2xp67 in release 1.0.

Hold margins. The derivation is in the specification (Clocks and modes). On the layouts of
release 1.0, repeated by run ``base`` for the tile and read from the main build's top, which
gives the release figures, the ECO stage's repair on the flow's extraction read 2.1 ps higher in
the tile and 0.2 ps higher in the top than sign-off, flat timing read no hold lower than each level
alone, and routing took 3.2 ps in the tile and nothing in the top from the estimate after global
routing. The margins are therefore 5.3 ps (tile flow), 2.1 ps (tile ECO) and 0.2 ps (top flow and
top ECO), in place of 10 ps everywhere.

Sign-off's timing and electrical checks on s4, which are those of t1, pass::

    PASS  slack        45 of 45 items passed, 166 s
    PASS  electrical   19 of 19 items passed, 165 s
    figures: period_ns=0.943 setup_slack_ns=0.016389 hold_slack_ns=0.006533 timed_endpoints=44336

Setup is +16.4 ps at SS (``is_head[22]`` of the tracking table), against +21.1 ps in release
1.0, and hold +6.5 ps at FF (``core_req_addr[16]`` into its input register) and +24.1 ps at SS.
The flow read hold at +7.1 ps on the same layout, so sign-off read 0.6 ps lower there, within
the 2.1 ps that the ECO margin holds. The skew script gives 31.5 ps at SS for t1
(``make skew-tile-SS``), against 31.3 ps in release 1.0.

Top
---

The top was built as ``make top-final`` and ``make top-eco`` with ``TOP_DIR`` and ``WORK_HOME``
in our folder, the tile views of t1 (``make tile-views`` in t1's folder), t1's GDS as
``ADDITIONAL_GDS``, and the main build's synthesized top (17,321 cells). The top's constraints
changed while these runs went on (commit 3d17e06, the flow's hold repair of the core inputs takes
the faster tester driver of ``shift``). Runs top0 to top2 read the constraints before it, top3,
top4 and top2b after it.

================  =============================================  ======================  =======  =====  =====  =====  =====
run               change                                         hold buffers (tree,     cells    clock  setup  hold   skew
                                                                 global route, ECO)               mW     ps     ps     ps
================  =============================================  ======================  =======  =====  =====  =====  =====
main build        release 1.0, its own tile views                2,680, 4,060, 2,813     46,135   8.56   43.4   14.5   77.8
top0              release 1.0 settings, t1's views               2,844, 3,535, 2,078     44,825   8.44   60.2   17.1   89.0
top1              t1's views, the tile's sized tree, scan by     832, 4,199, 299         41,738   6.27   6.8    11.9   80.7
                  leaf, HB cells, margins 0.2 ps
top2              as top1 with the BUFx12 tree kept              950, 1,614, none        38,994   8.33   60.1   10.3   85.9
top3              top2, new constraints, leaf clusters of 10     853, 3,240, 117         40,611   8.76   6.3    11.9   78.1
                  within 20 um
top4              top2, new constraints, tree bound 20 ps        798, 3,144, 397         40,969   9.19   47.8   11.9   82.6
top2b             committed files: top2's settings, new          798, 3,144, 1,306       41,878   9.19   47.8   14.2   82.6
                  constraints, ECO margin 10.2 ps
================  =============================================  ======================  =======  =====  =====  =====  =====

Cells are the top's own placed cells with taps (the tiles' eight instances included). Setup at
SS and hold at FF are the flow's, after the ECO stage. Skew is ``make skew-flat-SS`` across the
hierarchy with t1's tile. The main build's top gives release 1.0's figures (ECO stage before:
setup +43.7 ps, hold +10.1 ps, as in ``release_3``), and its skew is that of ``release_3``. The
tree of top4 equals that of top2b (1,012 BUFx12), so the bound of 20 ps changed nothing, and
top4 shows top2's settings on the new constraints. top2b was built in top2's folder and replaced
its layout.

Scan by leaf at the top. The same script runs in the top's clock tree hook. The top's chain list
names the top flops of each chain, its lockup latch and the tile chains, and the flops between
them form runs, so latches and tile crossings stay where they are. Links within one leaf went from
1,258 to 6,138 of 7,583 in top2. The flow's hold buffers fell from 6,379 (top0) to 2,564, and the
ECO stage of top2 found nothing to repair and no tile clock pin to balance. The top's scan shift
simulation (``make top-scan`` with the netlists and chain lists of top2 and t1) passes through all
sixteen chains::

    scan: PASS, 16 chains, 7695 cycles

The sized tree at the top (top1) was not kept. It cut the top's clock power by a quarter, but the
top's registers came later, the ECO stage put a buffer before seven tiles' clock pins, and the core
outputs of the tiles lost their setup: ``core7_rsp_data[34]`` reads +6.8 ps, through six hold
buffers and an HB1xp67 output buffer that the ECO stage chose::

    413.70  870.52 v u_tile7/core_rsp_data[34] (ni_tile)
     40.44  910.96 v hold14788/Y (BUFx4_ASAP7_75t_R)
    ...
     70.45 1160.09 v output2443/Y (HB1xp67_ASAP7_75t_R)
                   6.75   slack (MET)

Sign-off on top2. Its slack, electrical and corner checks passed (the run was stopped in its later
timing checks, once top2b had replaced the layout)::

    PASS  electrical   19 of 19 items passed, 245 s
    PASS  slack        54 of 54 items passed, 245 s

Setup was +66.1 ps at SS. Hold was +2.1 ps at FF in ``func`` and +0.8 ps in ``shift``, both on
``scan_in[9]`` into its first flop, a path that the flow read at +11.0 ps. In release 1.0 the top's
worst hold at sign-off was inside the top and read 0.2 ps below the flow. The top's ECO margin
was therefore raised from 0.2 to 10.2 ps, and the specification's derivation now holds both
layouts. With it, the ECO stage of top2b repaired 166 endpoints with 1,306 hold buffers, against
34 endpoints and 397 buffers at 0.2 ps (top4).

Sign-off's slack and electrical checks on top2b, the committed files on the new constraints,
pass::

    PASS  electrical   19 of 19 items passed, 263 s
    PASS  slack        54 of 54 items passed, 264 s
    figures: period_ns=0.943 setup_slack_ns=0.043694 hold_slack_ns=0.014185

Setup is +43.7 ps at SS (a mesh credit input), against +38.6 ps in release 1.0, and hold is
+14.2 ps at FF inside the top (+14.3 ps in release 1.0) and +36.7 ps at SS.

The block counts 209,454 placed cells with t1 and top2b, and 206,570 with top2 (``make cells``)::

    check_cells: block        8 x 20,948 + 41,870 = 209,454 placed, taps 18,474, hold buffers 9,896, clock buffers 5,524, others 175,560
    check_cells: PASS, 209,454 placed cells, limit 224,000

Skew across the hierarchy
-------------------------

Skew across the hierarchy missed release 1.0's 77.8 ps in every top built against t1's views,
the unchanged flow (top0, 89.0 ps) included. The top's own registers spread from 600.6 to 680.0 ps
in top2, against 587.7 to 650.0 ps in release 1.0, and the earliest pin is a lockup latch
(``scan_lockup_15`` at 588.1 ps). The tree is built before our hook, so the scan order, the HB
cells and the margins do not touch it. The new views moved the top's placement, and the tree
builder, which balances on estimated wires, then spread the top's registers further, as the
closure runs saw between runs e7 and e11. In top2b the top's registers spread from 597.9 to
663.2 ps and the skew is 82.6 ps. Leaf clusters of 10 within 20 um (top3) brought the skew to
78.1 ps but left setup at +6.3 ps into ``u_tile3/core_req_addr[4]``, and clusters of 12 within
20 um (top5, with the committed margins) gave 89.5 ps, setup +14.3 ps in the flow and 42,273
cells, so we kept the clusters as they were. At FF top2 has 46.1 ps.

Result
------

==========================================  ================  ===============================
figure                                      release 1.0       t1 and top2b
==========================================  ================  ===============================
tile placed cells                           24,195            20,948
tile hold buffers                           3,633             581
tile clock power, TT, default activity      3.94 mW           3.51 mW
tile setup at SS, hold at FF (sign-off)     +21.1, +10.1 ps   +16.4, +6.5 ps
tile skew at SS                             31.3 ps           31.5 ps
top placed cells                            46,127            41,870
top hold buffers                            9,553             5,248
top clock power, TT, default activity       8.56 mW           9.19 mW
top setup at SS, hold at FF (sign-off)      +38.6, +14.3 ps   +43.7, +14.2 ps
skew across the hierarchy at SS             77.8 ps           82.6 ps
block placed cells                          239,687           209,454
==========================================  ================  ===============================

The top's cell counts are those of the project's cell count. The top's clock power rose with the
tree of the new constraints (1,012 buffers against 997) and the eight tile clock buffers of its
ECO stage.

Commands
--------

::

    make tile-final TILE_BUILD=build/flow-power/t1 THREADS=3 -o build/flow-power/t1/synth/ni_tile.v
    make tile-eco TILE_BUILD=build/flow-power/t1 THREADS=3 -o build/flow-power/t1/synth/ni_tile.v
    make tile-scan TILE_BUILD=build/flow-power/t1
    make tile-views TILE_BUILD=build/flow-power/t1 THREADS=3
    make top-final top-eco TOP_DIR=build/flow-power/top2 WORK_HOME=$PWD/build/flow-power/top2 \
        TOP_TILE_VIEWS=build/flow-power/t1/views ADDITIONAL_GDS=$PWD/build/flow-power/t1/final/ni_tile.gds \
        -o build/flow-power/top2/synth/amethyst_ni.v
    make skew-flat-SS skew-tile-SS HIER_DIR=build/flow-power/hier_top2 HIER_TILE_NETLIST=... HIER_TOP_NETLIST=... \
        HIER_TILE_SPEF_SS=... HIER_TOP_SPEF_SS=...
    make cells CELLS_TILE_DEF=build/flow-power/t1/final/ni_tile.def CELLS_TOP_DEF=build/flow-power/top2/final/amethyst_ni.def
    signoff run build/flow-power/so_s4.toml --only timing,electrical -j 3 --out build/flow-power/so_s4
    signoff run build/flow-power/so_top2.toml --only slack,electrical -j 3 --out build/flow-power/so_top2b

Open and not tried
------------------

* Skew across the hierarchy is 82.6 ps at SS in top2b, within the specification's 100 ps but
  above release 1.0's 77.8 ps, for the reason above. No top built against t1's views reached
  77.8 ps with setup met, so this target is missed.
* Setup in the tile at sign-off is +16.4 ps, 4.7 ps below release 1.0 and 1.4 ps above the aim of
  +15 ps. Power recovery on paths with setup to spare was not tried for that reason.
* The hold margins rest on one layout of the tile and two of the top, and on the flow's single
  extraction for both corners. The routed tile of t1 read 1.8 ps above its flow margin, where release 1.0 read 3.2 ps
  below, so the difference moves by some ps from layout to layout.
* The sign-off run of s1 was stopped after its slack and electrical checks had passed, to free
  threads; the other timing checks of s1 were not run.
* The tile and top were built from release 1.0's netlists, not from the RTL that was changed for
  power after the freeze while these runs went on.
* The whole sign-off runs, flat timing, IR and workload power were not run on these layouts.
