amethyst_ni IR: pad straps in the western columns
=================================================

The combined IR map (``make ir-map``) adds the tile's drop to the top's under every tile copy and
judges each instance at 1.25 times the virus power. We rebuilt both levels at commit 8bb671f, whose
top bench has the virus with loads, into work folders of their own and mapped them (run
``ir_fix_0``). Every instance is within the 3% limit, and the map has two warm regions: the inner
corner of the L and the west leg.

::

    VDD   worst instance clkbuf_8_4__f_clk at (72.20, 107.19) um: 1.62% (11.36 mV), within the 3% limit
    VSS   worst instance rebuffer8989 at (84.05, 100.44) um: 1.10% (7.69 mV), within the 3% limit

Over the west leg, the top's M7 straps above tiles 5 to 7 reach 1.22 to 1.25% on VDD, against 0.97
to 1.13% above the five south tiles, and the west leg's worst instance is tile 7's
``clkbuf_leaf_4_clk`` at 1.34%.

Cause
-----

The grid itself is even. A query of the routed top gives VDD straps on M9 at x = 8 um plus multiples
of 10 um and VSS at 3 um plus multiples of 10 um, all 1.6 um wide, the same pattern on M8 in y, and
a via array at every crossing of one net (196 cuts between M8 and M9, 147 between M7 and M8). Per
100 um2 the corner block holds 12,851 VDD cuts between M7 and M8 and the legs 13,253 (south) and
15,375 (west). The window from (62, 102) to (112, 152) um, which takes in the inner corner, holds
9,996, because the notch cuts the M8 straps off at x = 97 um above the south leg.

What is uneven is the load on each bump. The bump list that the floorplan writes
(``power_sources.toml``) has 22 VDD and 21 VSS bumps, and each one feeds two M9 straps of its net.
Three bumps of each net sit over the corner block, which holds 18,600 of the top's 35,200 logic
cells and the clock root, and five over the west leg with its three tiles, while 14 VDD and 13 VSS
bumps serve the five south tiles. The notch also takes the VSS bump at (112, 162), so the corner's
neighbours carry its share.

The map shows where that current goes. In the analysis of an earlier rebuild with this grid (our
work folders before commit 52bc8c2 changed the top's clock tree, and the older virus), the M9 layer
of the solver's map was 0 mV at the feed point (108, 112) of the VDD bump at (112, 112) and 4.0 mV
at the first via node, 4 um down the strap. Most of the 5 to 6 mV that the M7 straps show over the
corner is lost in the two M9 straps under each pad, before the current spreads into the mesh. The
drop is set by the current per feed point, and the western bumps carry the most.

Change
------

``flow/amethyst_ni/pdn.tcl`` adds a 0.5 um M9 strap of each net in each of the four gaps under the
pads of the three western pad columns (x = 12, 62 and 112 um), at 5.5, 10.5, 15.5 and 20.5 um plus
multiples of 50 um. Each bump of those columns then feeds four straps of its net, and the feed
points grow from 44 to 64 (VDD) and from 42 to 60 (VSS). The straps land on every M8 strap of their
net with the same 0.114 um cut pitch as the rest of M8 to M9, and no M7 or M8 shape is added. In
trials the grid generator left out any strap of 0.54 to 1.2 um in these gaps, so the straps are
0.5 um wide. The south columns keep two straps a net, because their bumps carry less and the
south leg was not where the map was warmest.

Results
-------

Run ``ir_fix_1`` is the top rebuilt from the same netlist with the new grid (the tile unchanged),
mapped in the same way. The figures are percentages of 0.7 V at 1.25 times the virus power.

======================================  ==========  =========  ==========  =========
place                                   VDD before  VDD after  VSS before  VSS after
======================================  ==========  =========  ==========  =========
inner corner, ``clkbuf_8_4__f_clk``     1.62%       1.29%      0.90%       0.82%
inner corner, ``rebuffer8989``          1.52%       1.21%      1.10%       1.03%
west leg, tile 7 ``clkbuf_leaf_4_clk``  1.34%       0.98%      0.83%       0.76%
top's M7 over tiles 5 to 7, worst       1.25%       0.87%      0.74%       0.66%
block, worst instance                   1.62%       1.30%      1.10%       1.03%
======================================  ==========  =========  ==========  =========

After the change the worst instance is ``rebuffer6862`` at (83.6, 100.7) um on VDD (1.30%) and
``rebuffer8989`` on VSS (1.03%), both still at the inner corner, where the lost bump at (112, 162)
um cannot be replaced. The west leg now runs cooler than the south leg (M7 over tiles 5 to 7 at 0.85
to 0.87% VDD, over the south tiles 0.93 to 0.98%).

The top's own timing did not move, because only M9 changed:

=============================  ======  ======
top, flow's own figures (ps)   before  after
=============================  ======  ======
final report, worst setup      +43.51  +43.44
final report, worst hold       +14.50  +14.50
ECO stage, setup after repair  +32.1   +32.1
ECO stage, hold after repair   +6.5    +6.7
=============================  ======  ======

Grid trials on the same netlist and activity, with only the grid replaced, gave the same figures as
the full run (1.296% VDD, 1.025% VSS). In the earlier rebuild, straps under every pad column gave
1.13% VDD, and the same straps analysed with the old two feed points a bump gave 1.38%, against
1.41% without them. Most of the gain therefore comes from the extra feed points, not from the metal.

The pictures, drawn by ``scripts/ir_map_picture.py`` in each run's ``make ir-map``, are
``doc/pictures/amethyst_ni_ir_fix_0_VDD.png`` and ``_VSS.png`` before and
``doc/pictures/amethyst_ni_ir_fix_1_VDD.png`` and ``_VSS.png`` after.

Not checked
-----------

* The router's own DRC report of the rebuilt top is empty, but sign-off's DRC was not run on the new
  grid.
* Sign-off's IR check takes its feed points from the ``[power]`` sources in the top's sign-off
  configuration, which still lists the 44 and 42 points of the old grid. The new points are in the
  floorplan's ``power_sources.toml``. Until that list is written again, sign-off sees the old feed,
  which still lies on the old straps.
* Both runs came from our own work folders at commits 8bb671f and 1ce3927, whose flow scripts
  differ only in the grid. The release layouts were not rebuilt.
