amethyst_ni placement: constant flit bits taken out of the corner buffers
========================================================================

The eighth placement left 31,012 cells of the top's own before the clock tree, close to the
32,000 that the limits plan for the top. Of its 10,150 flops, 896 held the 28 header bits that
are constant in every flit a tile sends (class, ``dst_tile``, ``status``, the reserved field) and
864 held ``ej_flit`` bits that the tile never reads. The corner buffers now store only the 100
varying request bits and regenerate the rest at the mesh port, and the link registers hold the
74 bits that the tile reads and drive the others to 0.

==========================  ============  ============  ==========  ==========
run                         synth cells   flops         placed top  WNS SS (ps)
==========================  ============  ============  ==========  ==========
top_place_8 (before)        22,865        10,150        31,012      +84.6
top_place_9 (after)         17,332        7,706         24,778      +102.7
==========================  ============  ============  ==========  ==========

Synthesis's own estimate before repair moved from -117 to -217 ps on the lock-table update, a
path the change did not touch; after placement and repair the whole top meets with 102.7 ps to
spare. The top bench gave the same verdict and figures before and after. Both placements used
the tile views written from the tile's placement database in the top's own build folder.

Not checked: hold, clocks after the tree, routing.
