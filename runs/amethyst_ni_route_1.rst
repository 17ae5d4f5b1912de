amethyst_ni clock tree, routing and GDS
=======================================

This is the first run of the top past placement. It started from the placement against the
routed tile's views (``make views`` had already taken them from the tile's ``6_final`` database)
and went through ``make top-final`` in one pass, about two minutes of flow time at four threads.

The tree is a BUFx12 tree from ``clk`` on the west edge of the corner, with its skew bounded at
60 ps. The tree builder reads each tile's insertion delay from the ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs of its timing view (about 241 ps at SS and 130 ps at FF), so the
tile clock pins are reached some 250 ps before the top's registers. Timing repair after the tree
added 3,452 hold buffers, most of them on the ``inj_`` links, where a tile's outputs launch from
its own late registers into the corner buffers.

Global routing was judged before detailed routing. With the stock reserve of 25% on every layer
the placement's trial route had left 64 to 80 gcell edges over capacity in the corridor of the
south leg and on M7 over the west leg. We keep the 25% on M2 and M3 and take 10% on M4 to M7.
The tightest area is now the corridor's west end beside tile 0, at 112% of what the router fills
there, on 0.6% of the die.

=====================================  ============  ============  ============
figure                                 placement     global route  final
=====================================  ============  ============  ============
edges short of tracks                  64 to 80      0             0
edges over the adjusted capacity       90            22            not rerun
router violations                      not routed    not routed    0
flow WNS, both corners (ps)            +124.9        +32.2         +16.9
flow hold slack (ps)                   not timed     +10.0         +10.5
=====================================  ============  ============  ============

Sign-off's timing group on the final layout (``--only timing``) gave these worst slacks, with
extracted parasitics and 5% OCV. Capture mode is the same as functional mode.

==========  =========  ===========  ==========
mode        corner     setup (ps)   hold (ps)
==========  =========  ===========  ==========
func        SS         +26.2        +30.9
func        FF         +241.0       +10.2
shift       SS         +4120.8      +30.9
shift       FF         +4546.1      +9.3
==========  =========  ===========  ==========

Skew across the hierarchy was measured on the final layout with extracted wires, from the top's
register clock pins and the tiles' clock pins plus the tiles' own insertion delay
(``report_clock_latency -include_internal_latency``), without derates. It is 95.1 ps at SS
(tile 5's earliest register at 581.7 ps against an injection buffer register at 676.8 ps) and
59.1 ps at FF, against the limit of 100 ps. With the 5% derates on both sides it reads 147 ps at
SS. A tighter bound on the tree (35 ps) made no difference, since the tree builder keeps 75 ps
back for routing either way.

Not checked here: metal fill, since the platform has no density rules for it (filler and decap
cells are placed). The M9 straps of both nets end 9 nm below the die edge, as the grid script
draws them (GRT-0041 warnings), and only sign-off's drc tells whether that matters.

The first whole sign-off run on this layout, against the tile's own passing run, had not
finished when this record was written. These groups had reported.

=================  ======  ==============================================================
check              result  cause
=================  ======  ==============================================================
structure          fail    76 unread inputs (the AXI byte offset, and the ``dst_node``,
                           ``dst_unit``, reserved and byte-enable fields of arriving flits),
                           now listed under ``[[allow]]``; rerun alone it passes
equiv, rtl         fail    the tiles' ``scan_in`` pins, which the scan stitch drives from
                           the lockup latches, differ from the netlist; listed under
                           ``[[inserted]]`` since, not rerun
gatesim            fail    24 of 24 runs stop at time 0 on the tracking table's
                           free-count assertion in tile 0, from a random start state
                           before the first reset
=================  ======  ==============================================================

The lock, design, size, placement, grid, lvs, crossings, macros, routing, bench, power,
parasitics, electrical, slack, corners, ir and coverage checks passed.

The deck's raw markers in the windows read so far are mostly via enclosure classes
(``V7.M8.AUX.2`` leads with 76,000), so the M7 to M8 connection of the grid may need a cut
pitch like the other grid vias. The drc verdict itself was still outstanding.
