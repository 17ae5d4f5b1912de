amethyst_ni IR: clock buffer spacing, tried and not kept
=========================================================

After the pad straps (run ``ir_fix_1``, record "amethyst_ni IR: pad straps in the western
columns"), the worst instances of the combined map sit beside clock buffers, and clock buffers
draw the most current per area under the virus. We tried spreading them in both levels' clock
tree hooks and kept neither change.

Hot spots
---------

In the tile, the worst instances of the tile's own map (fed at its supply pins) are BUFx12 leaf
buffers of the clock tree. In run ``ir_fix_1`` they are ``clkbuf_leaf_15_clk`` at (5.7, 76.4) um and
``clkbuf_leaf_38_clk`` at (62.2, 68.9) um at 0.87 and 0.84 mV (0.16% at 1.25 times the virus), and
the 469 clock buffers average 0.18 mV against 0.12 mV for all cells. The placed tile has its clock
buffers in clumps: 26 lie within 3 um of ``clkbuf_0__06225_`` at (40.6, 14.9) um, beside the clock
gates, and 126 of the 469 stand in one 5.4 um band of rows (y = 10.8 to 16.2 um).

In the top, the tree has 1,014 BUFx12 buffers, and the densest clump, 17 within 3 um, lies at
(59.4, 120.7) um beside the corner block's clock gates at the inner corner. The worst VDD instance
of ``ir_fix_1``, ``rebuffer6862`` at (83.6, 100.7) um, and the worst VSS one, ``rebuffer8989``,
lie 25 to 30 um from it.

Change tried
------------

Both ``cts_wire.tcl`` hooks set eight sites of placement padding on either side of every
BUFx12 (``set_placement_padding -masters BUFx12_ASAP7_75t_R -left 8 -right 8``), which the
legalization after the tree builder honours. BUFx12 is the only buffer of either tree. The hooks
were given to the flow as copies in our work folders, so the committed hooks never held the
change.

========  ======================================================
run       hooks
========  ======================================================
ir_fix_1  neither level padded (pad straps in the grid)
ir_fix_2  tile and top padded
ir_fix_3  top padded, tile as in ``ir_fix_1``
ir_fix_4  top padded by 20 sites a side, tile as in ``ir_fix_1``
========  ======================================================

Results
-------

Percentages of 0.7 V at 1.25 times the virus power, from each run's ``make ir-map``:

======================  ========  ========  ========  ========
figure                  ir_fix_1  ir_fix_2  ir_fix_3  ir_fix_4
======================  ========  ========  ========  ========
tile alone, worst VDD   0.155%    0.154%    0.155%    0.155%
tile alone, worst VSS   0.149%    0.151%    0.149%    0.149%
block worst VDD         1.296%    1.306%    1.246%    1.273%
block worst VSS         1.026%    0.951%    0.994%    1.048%
inner corner worst VDD  1.296%    1.306%    1.246%    1.273%
inner corner worst VSS  1.026%    0.871%    0.946%    1.008%
======================  ========  ========  ========  ========

The padding hardly opened the clumps. The tile's densest clump went from 26 to 23 buffers within
3 um, and the top's from 17 to 16 in ``ir_fix_3`` and to 13 at 20 sites in ``ir_fix_4``. The tile's
own worst drop did not move, because its worst instances are single leaf buffers away from the
clumps (``clkbuf_leaf_8_clk`` at (2.3, 32.1) um in ``ir_fix_2``), and we did not find the cause of
their drop in the time we had.

Timing, the flow's own figures in ps:

==============================  ==========  ==========  ==========  ==========
figure                          ir_fix_1    ir_fix_2    ir_fix_3    ir_fix_4
==============================  ==========  ==========  ==========  ==========
tile final report, worst setup  +14.34      +17.93      +14.34      +14.34
tile final report, worst hold   +12.17      +12.28      +12.17      +12.17
tile ECO, setup / hold after    +11.8/10.0  +13.0/10.2  +11.8/10.0  +11.8/10.0
top final report, worst setup   +43.44      +8.75       +61.77      +42.12
top final report, worst hold    +14.50      +13.76      +14.76      +14.32
top ECO, setup / hold after     +32.1/6.7   -37.3/8.7   +32.0/7.2   +25.1/7.0
==============================  ==========  ==========  ==========  ==========

In ``ir_fix_2`` the padded tile gave new timing views, the top was synthesized again against them,
and its tree came out with 922 buffers. Its VSS drop fell, but the ECO stage ended at -37.3 ps of
setup in its own estimate and the final report at +8.75 ps, 35 ps below ``ir_fix_1``, so we do not
count that top as closed. With the top alone padded (``ir_fix_3``), timing holds, although the ECO
stage leaves two slew violations in its estimate where ``ir_fix_1`` left none, and the block's worst
drop falls by 0.05 points on VDD and 0.03 on VSS. The worst instances moved (``clkbuf_leaf_59_clk``
at (84.5, 100.2) um on VDD), while the clump that the padding was meant to open barely changed, so
we cannot tell this gain from the change of tree and repairs that any new placement brings. At 20
sites (``ir_fix_4``) the clump opened a little more, but the VDD gain shrank to 0.02 points and VSS
rose by 0.02 points, which supports that reading.

Neither change goes into the hooks. A clump of this density needs its gates and buffers placed
apart, for example by keep-outs around the clock gates before the tree is built, which we have not
tried.

The maps of ``ir_fix_3``, drawn by ``scripts/ir_map_picture.py`` in its ``make ir-map``, are
``doc/pictures/amethyst_ni_ir_fix_3_VDD.png`` and ``_VSS.png``. Those of ``ir_fix_1`` are in the
pad straps record.

Not checked
-----------

* The tile's single hot leaf buffers: their drop was not traced to a strap, a via or a neighbour.
* Sign-off's IR and timing checks were not run on these layouts.
* The runs came from our own work folders at commits 1ce3927 to be21d9d, between which the layout
  scripts, the constraints and the testbench did not change.
