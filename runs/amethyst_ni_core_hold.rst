amethyst_ni: hold on the core inputs after the tile rebuild
===========================================================

The depacketizer fix gave a new tile netlist (16,691 cells) and new timing views. Its hold
requirement at the core inputs grew by 3 to 4 ps at FF (``core_req_tid[1]``: 88.0 to 91.6 ps at
the smallest slew), and the top rebuilt against those views failed sign-off's hold check at FF in
the release run: 22 endpoints, worst -9.0 ps, all from core input pins straight into tiles 5 and
7. The flow's own final report showed the same path at -14.8 ps. Its hold repair after global
routing had found 2,159 endpoints and stopped at the resizer's cap of 8,099 buffers (RSZ-0508).

::

    Startpoint: core7_req_tid[1] (input port clocked by clk)
    Endpoint: u_tile7 (rising edge-triggered flip-flop clocked by clk)
      0.3156 v input external delay
      0.3320 v hold12000/Y (BUFx2_ASAP7_75t_L)
      0.2326 ^ u_tile7/clk (ni_tile)
      0.1011   library hold time
     -0.0090   slack (VIOLATED)

A core input reaches the tile's input register about 100 ps deep in the tile's tree, while the
budget's input delay counts from the mean arrival at the top's registers, some 80 ps after the
tile's clock pin. The whole margin rests on the short wire from the west edge.

Each attempt was judged by sign-off's slack group (``--only slack``) on the routed top.

=====  ==================================================================  =========  =========
run    change in the top's flow                                           setup ps   hold ps
=====  ==================================================================  =========  =========
e0     none (release run's first top)                                      met        -9.0
e1     buffer cap raised to 40% for the repair after global routing       -19.9      -10.6
e2     no repair after global routing, hold margin 15 ps at the tree      -81.6      -33.3
e3     core inputs buffered at the tree to 30 ps of hold slack            +18.5      -2.5
e4     the same to 45 ps                                                   +13.3      -3.8
e6     45 ps, every west-leg core input buffered once, buffers dont_touch  +15.4      +6.2
=====  ==================================================================  =========  =========

e1 spent 10,128 buffers and gained nothing at the core pins. e3 and e4 showed that the repair
after global routing took the new buffers out again to win setup elsewhere: the worst path of e4
had only the flow's own ``hold12000`` left. In e6 the clock-tree hook inserts 1,857 BUFx2 on the
core inputs and marks them dont_touch, and all 54 slack items pass. The change is in
``flow/amethyst_ni/cts_repair.tcl``. Setup is 11 ps below that of the first routed top
(``top_route_1``, +26.2 ps), and the hold margin of +6.2 ps at FF is thin. Run e5 was stopped once its buffer count showed the removal.
