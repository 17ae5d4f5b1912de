amethyst_ni: flat timing, clock balance between the levels and the ECO stage
=============================================================================

Release run ``release_2`` passed sign-off at both levels but failed flat timing
across the hierarchy by 21.7 ps at SS, on the path from tile 6's
``core_rsp_data[30]`` register to the port ``core6_rsp_data[30]``. Sign-off,
timing the tile by its view, passed the same path at +15.4 ps. The skew across
the hierarchy was 95.8 ps at SS against the limit of 100 ps, and hold was
+6.6 ps in the tile and +6.2 ps in the top. This record follows the runs that
settled these, from commit f343162 to 52bc8c2.

One path in two analyses
------------------------

Both analyses of the output path at SS in ``func``, on ``release_2``'s layout
(ps):

=====================================  ==========  ==============  ==============
part                                   sign-off    flat, mean of   flat, mean of
                                       (views)     all registers   top's registers
=====================================  ==========  ==============  ==============
clock to tile 6's clock pin            375.9       367.4           367.4
tile: clock tree, clock to Q, output   419.3       417.7           417.7
arrival at the tile's pin              795.2       785.1           785.1
top: eight hold buffers, output buf    391.9       391.1           391.1
arrival at the port                    1,187.1     1,176.2         1,176.2
reference register's latency           664.5       616.6           650.7
required (943 + latency - 28 - 377)    1,202.5     1,154.6         1,188.7
slack                                  +15.4       -21.7           +12.4
=====================================  ==========  ==============  ==============

The two netlists agree within 11 ps up to the port. The difference is the
required time. The budgets count from the register nearest the mean clock
arrival, and the flat run took that mean over all 57,458 register clock pins
(578.3 ps), of which 49,736 are in the tiles, where sign-off sees the tiles as
macros and takes the top's 7,496 registers alone (607.4 ps). The tiles'
registers arrived 25 to 45 ps ahead of the top's.

The specification now says what the budgets count from (the mean arrival at
the top's own registers, with the tiles' registers balanced to it), and the
flat run takes its reference among the top's registers in the same way
(``top_register_arrival`` in ``scripts/flat_timing.tcl``). On ``release_2``'s
layout that alone gives +12.4 ps.

The eight hold buffers
----------------------

The path carries eight hold buffers (325 ps at SS) although its hold slack at
FF was +60.5 ps after the clock tree and is +203 ps at sign-off. They were put
there by the hold repair after global routing, which found 2,267 hold
endpoints and stopped at the resizer's cap with 8,422 buffers. Its estimate
put about 50 ps more on each trunk to the corner's gated registers than the
routed tree has, so the reference register looked late and the output paths
looked early. Delays at FF of two trunk buffers, and the worst slacks before
the repair after global routing (same placed and clocked top):

======================================  ===========  ===========  =========  ==========
estimate                                clkbuf_2_1_0 clkbuf_4_0_0 worst hold worst setup
======================================  ===========  ===========  =========  ==========
placement, after the tree               50.3         47.9         10.0       39.7
global route, clock on M2 to M7         98.8         96.9         -138.9     -188.3
global route, clock on M4 to M7         72.5         74.5         -62.9      -186.8
global route, clock on M5 to M7         56.0         74.7         -49.7      -183.9
routed and extracted                    42.7         49.7         (+6.2 at   (+15.4 at
                                                                  sign-off)  sign-off)
======================================  ===========  ===========  =========  ==========

The clock nets now route on M4 to M7 (``flow/amethyst_ni/fastroute.tcl``).
M5 to M7 gave a slightly better estimate, but every leaf then climbs to M5, and
the top's own registers spread over 85 ps once routed (run e7).

Clock balance
-------------

Latency at SS from ``make skew``, which now gives it by region (ps, mean of
early and late, no derate):

=========  =================  ===================  ==================  ======
run        top's registers    tiles' registers,    tile pins           skew
           min / mean / max   means of the eight                       flat
=========  =================  ===================  ==================  ======
release_2  584.0 / 606.8 /    563.5 to 582.2       338.5 to 361.0      95.8
           632.6
e7         509.5 / 542.3 /    522.5 to 565.1       301.1 to 344.0      111.3
           594.6
e8         533.1 / 554.3 /    526.5 to 562.3       305.3 to 340.2      89.2
           592.9
e9         528.3 / 556.4 /    546.0 to 577.5       325.1 to 351.9      108.9
           611.2
cM4        564.5 / 586.2 /    579.6 to 605.0       358.2 to 384.0      93.9
           653.7
e11        587.7 / 615.8 /    597.7 to 635.7       375.5 to 410.1      77.8
           650.0
=========  =================  ===================  ==================  ======

* e7: clock on M5 to M7, tree skew bound 60 ps. The top's own registers spread
  over 85 ps and the skew failed.
* e8: the bound at 30 ps. Bounds of 20 and 15 ps and ``-may_skew 0`` gave the
  same tree (the tree builder stops at 47 ps by its estimate).
* e9: the tiles' clock pins balanced in the ECO stage (below). The tiles came
  within 21 ps of the top's mean, and the skew was then set by the top's own
  spread (528 to 611 ps) and the lockup latches (503 ps).
* cM4: clock on M4 to M7. Tiles balanced by the tree, the top's spread 89 ps.
* e11: leaf clusters of at most 12 registers within 25 um. The groups behind the
  queue entries' clock gates, which had come 50 to 60 ps after the rest, move
  in, and the skew is 77.8 ps at SS and 45.0 ps at FF.

At FF in e11 the top's registers lie at 318.2 / 333.0 / 351.7 ps and the tiles'
means at 327.3 to 346.8 ps. Over all registers the mean is 616.9 ps at SS
against the top's 616.4 ps, so the two references now differ by 0.5 ps.

The tree builder balances against the tiles' views on estimated wires, and in
e11 the routed tiles 1 to 7 still came 18 to 52 ps early. The ECO stage
measures them on the extracted wires and put a BUFx4 before the clock pins of
the six tiles that were more than 20 ps early. The core-input hold buffers
that the clock-tree hook used to place (1,857 BUFx2, kept from later repairs)
are no longer placed. The flow's hold repair and the ECO place what the paths
need, and sign-off's hold at the core inputs passes.

ECO stage
---------

``flow/eco.tcl`` runs on the finished database of each level with the flow's
extraction read for each corner. Where setup is under 5 ps, hold under 10 ps,
or any slew, capacitance or fanout limit is broken, it repairs to 2 ps beyond
the margins, legalizes with every unchanged cell locked, takes up the wires of
the nets at new, resized or moved cells, routes them and fills. The final
report and the GDS are then made again. A second run on the repaired database
finds nothing to do and changes nothing (tile, 14:51).

=====================  ==================  ==================  ==========
level                  before (flow)       after (sign-off)    cells
=====================  ==================  ==================  ==========
tile                   setup +14.3 ps,     setup +21.1 ps,     +1,194
                       hold +6.8 ps        hold +10.1 ps
top, e11               setup +43.8 ps,     setup +38.4 ps,     +3,551
                       hold +10.1 ps       hold +14.3 ps
=====================  ==================  ==================  ==========

The tile's ECO touched 2,226 nets and rerouted 442 wires, with no router
violation. The top's touched 8,226 nets and rerouted 2,808 wires, with no router
violation. The tile passed its whole sign-off run after the ECO (SIGNOFF PASS,
``build/signoff/tile_e4``), and the top passed sign-off's slack, electrical,
routing and clock checks (``build/signoff/e11_check``).

Flat timing after
-----------------

On e11, ``make flat-timing`` passes in all six runs (three modes, two
corners). In func at SS setup is +14.7 ps inside the tiles, +35.5 ps in the top
and +50.8 ps across the edges, and at FF hold is +12.4, +14.5 and +29.4 ps. The
ten worst paths across a tile edge at SS are core inputs into tiles 3, 4 and 0
and tile 4's link into the corner buffer. Against sign-off on the same
endpoints they read 0 to 17 ps worse (``core3_req_data[20]`` +50.8 against
+50.2 ps, ``core4_req_addr[9]`` +82.6 against +99.5 ps). A session with the
tiles as views and the flow's parasitics reads ``core4_req_addr[9]`` at
+83.6 ps, so the difference follows the parasitics (the flow's extraction
against sign-off's), not the view.

On sign-off's own parasitics
----------------------------

To tell the views from the parasitics, sign-off's extraction of both levels
(``make hierarchy-parasitics``) was timed flat as well
(``HIER_SOURCE=signoff``, func). With the same wires, the flat run gives each
level's sign-off figure again: inside the tiles +21.7 ps setup at SS and
+10.6 ps hold at FF (the tile's sign-off: +21.1 and +10.1 ps), in the top
+38.4 and +14.3 ps (the top's sign-off: +38.4 and +14.3 ps), and across the
edges +50.0 and +23.7 ps. Endpoint by endpoint across the edges, the flat run
and sign-off now differ by 9 ps at most and in both directions
(``core3_req_data[20]`` +50.0 against +50.2 ps, ``core3_req_addr[1]`` +104.3
against +95.1 ps), so no view was found more optimistic than the flat
netlist.

Not done
--------

* The hold figures across the edges on sign-off's parasitics were read at FF in
  func only, not in capture or shift.
