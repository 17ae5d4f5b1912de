ni_tile: the clock spread of release 1.5
========================================

Release 1.5 aims at a tile skew of at most 47 ps at SS (``make skew-tile-SS``). The first
release 1.5 tile, routed from the fixed RTL with release 1.3's flow, read 47.6 ps: the earliest
register clock pin at 210.3 ps (``append_tid[0]``, leaf ``clknet_leaf_35_clk``) and the latest
at 257.9 ps (``g_entry[13].load_word[8]``, leaf ``clknet_leaf_1__06236_`` behind entry 13's data
gate). The figure takes the early arrival at the earliest pin and the late one at the latest, with
every derate at 1.0. The spread of the mid arrivals was 25.6 ps, so about 22 ps of the 47.6 are the
gap between the early and late arrivals at the two ends, whose cause we have not found. The
earliest leaf stood 1.1 ps before the next one, the latest 1.1 ps after the next.

Tried
-----

* A tighter bound for the tree builder (``-max_skew`` 35 and 37 instead of 40, each in a worktree
  of its own). Both gave the same routed tile as the bound of 40, with the same 47.6 ps: the
  builder's own estimate of its skew is already under 35 ps, and the figure's spread comes from
  routing and the gated branches. (The bound of 37 gave the same DEF byte for byte. The bound of 35 gave the
  same 41,021 instances, slack and 47.6 ps, and its DEF was overwritten by the next trial before
  it was compared.)
* The repair stage now sizes the two extreme leaves' buffers (``flow/tile_clocks.tcl``, called by
  ``flow/eco.tcl`` through ``ECO_CLOCK_TCL``): while the spread of the mid arrivals at SS is above
  24 ps, the buffer of the earliest leaf goes one size down and that of the latest one size up.
  On this tile one round did it: ``clkbuf_leaf_35_clk`` BUFx12 to BUFx8 and
  ``clkbuf_leaf_1__06236_`` BUFx8 to BUFx12, the spread from 25.5 to 23.5 ps. The stage's own
  repairs then added 129 hold buffers, mostly for paths into the later leaf 35.

Result
------

==================================  ==================  ==================
figure                              without the sizing  with the sizing
==================================  ==================  ==================
tile skew, SS (``make skew``)       47.6 ps             44.6 ps
tile skew, FF                       24.2 ps             23.8 ps
setup at SS, flow's extraction      +13.7 ps            +14.6 ps
setup at SS, sign-off               +17.9 ps            +19.0 ps
hold at FF, sign-off                +5.5 ps             +7.6 ps
tile power at the virus, sign-off   2.9352 mW           2.9489 mW
instances                           41,021              41,166
==================================  ==================  ==================

The left column is the working checkout's ``make signoff`` at commit 1be1331 (the same tile as
trial run ``release_9a``), the right column release run ``release_9``'s tile. The sizing moves the
tile's power up by 0.5% and the block's by the same 0.11 mW for eight copies. Release 1.3's aim of
39.8 ps is still missed, and stays in ``signoff/pending``.
