amethyst_ni: clock balance across the hierarchy
===============================================

Release 1.2 reads 96.9 ps of skew across the hierarchy at SS (run ``release_6``), against the
target of 85 ps and the aim of 80 ps for release 1.3. The plan ("Amethyst-NI specification",
Clocks and modes, Clock balance across the hierarchy) raises the early sink groups of the routed top
in its ECO stage. These runs tried that stage on release 1.2's routed top. The stage we kept reads
78.3 ps at SS and 51.9 ps at FF, with setup +29.2 ps and hold +13.7 ps at sign-off.

How the runs were made
----------------------

Every trial started from a copy of release 1.2's top: the routed top of release 1.1 from the
release 1.2 build, whose DEF the release 1.2 top repeats, with the ECO tile's views and GDS. This is
what release 1.2's ECO stage of the top read. The copies' file times were moved forward as a block,
so that make found every flow stage up to date and ``make top-eco`` ran only the ECO stage, the
final report and the GDS (under a minute each). The tile is release 1.2's and was not touched.

Skew comes from ``make skew-flat-SS skew-flat-FF`` with the trial's ``6_final.v`` and
``6_final.spef`` and release 1.2's tile netlist and SPEF. It is the spread of the rising ``clk``
arrival over all 57,458 register, latch and clock-gate clock pins, taking each pin's early arrival
at the low end and its late arrival at the high end. The analysis by group is
``scripts/clock_groups.tcl`` in the same flat session. Setup and hold at sign-off are ``signoff
run --only slack,electrical -j 4`` on a copy of ``signoff/amethyst_ni.toml`` whose files point at
the trial and at release 1.2's tile views. "Flow" figures are the ECO stage's final report on its
own extraction. On this copy of release 1.2, ``make skew-flat-SS`` gives release 1.2's 96.9 ps.

Release 1.2 by sink group
-------------------------

Arrivals at SS on the extracted wires, in ps. Each group shows its earliest early arrival, the mean
of its pins' midway arrivals, and its latest late arrival. In a row of several latches, or of the
earliest or latest leaves, the mean is the lowest of theirs (the 12 latest leaves' means reach
725.8 ps). The rows of all, gated and free leaves give the mean over their pins. The leaves count
7,706 clock pins, of which 210 are the clock gates' own.

=================================================  ======  ======  ======  =============
group                                              early   mean    late    pins
=================================================  ======  ======  ======  =============
``u_tile7`` (clock pin 442.7 to 449.9)             650.4   672.6   696.8   6,217
``u_tile3`` (451.1 to 458.6)                       653.9   676.2   700.3   6,217
``u_tile0`` (454.7 to 462.7)                       657.6   680.1   704.5   6,217
``u_tile1`` (455.6 to 463.8)                       658.6   681.2   705.7   6,217
``u_tile2`` (458.4 to 466.0)                       661.5   683.8   708.1   6,217
``u_tile6`` (466.9 to 474.7)                       674.7   697.3   721.8   6,217
``u_tile5`` (470.1 to 478.0)                       677.8   700.4   724.9   6,217
``u_tile4`` (476.3 to 484.2)                       684.1   706.7   731.2   6,217
``scan_lockup_13``                                 642.6   652.1   661.5   1
``scan_lockup_10`` and ``_11``                     649.3   659.1   669.0   1 each
``scan_lockup_12`` and ``_14``                     655.3   665.3   678.0   1 each
``scan_lockup_2`` and ``_3``                       661.2   670.2   679.3   1 each
``scan_lockup_6``, ``_8`` and ``_15``              668.6   679.3   690.1   1 each
``scan_lockup_1``, ``_4``, ``_5``, ``_7``, ``_9``  672.3   683.2   695.4   1 each
``scan_lockup_0``                                  683.5   693.4   703.4   1
top leaves, all 757                                644.8   692.8   739.5   7,706
leaves behind clock gates, 680 under 107 gates     660.9   695.2   739.5   6,938
free leaves, 77                                    644.8   670.4   711.0   768
earliest leaves, ``clknet_leaf_52`` to ``_57``     644.8   656.0   667.7   11 or 12 each
12 latest leaves, ``g_injection[2]`` entries 1, 2  708.6   722.2   739.5   9 to 12 each
=================================================  ======  ======  ======  =============

The figure is set by ``scan_lockup_13`` at the low end (642.6 ps early) and by
``g_injection[2].u_buffer.g_entry[1].request[55]`` at the high end (739.5 ps late), on the leaf
``clknet_leaf_0__08829_`` behind ``g_injection[2].u_buffer.g_entry[1].u_clock_gate``. Next to
the latch come the free leaves of the corner block (``g_port[0].u_injection.mesh_flit``,
``u_sync_handler.g_queue[1]``, 644.8 ps) and then tiles 7 and 3. Of the 16 latches, 4 lie more
than 60 ps before the latest group's mean, and of the 757 leaves 27, all of them free.

Each pin's early and late arrival lie 19 to 27 ps apart, more at the deeper gated leaves. The gap
stays with every derate set to 1.0 in the router's session (``scan_lockup_13`` 642.3 and 661.3 ps,
the latest flop 712.0 and 739.2 ps), so it comes from the delay calculation itself and not from the
5% derates. We did not isolate it further. The skew figure therefore reads the spread of the groups'
midway arrivals plus 9 to 14 ps at each end. This changes two things in the plan:

* Its estimates mix the two. 739.5 ps is a late arrival and 655.7 ps the earliest midway arrival of
  the top's registers, whose early arrival is 644.8 ps. Raising only the latches would leave
  739.5 - 644.8 = 94.7 ps, not 83.8 ps. A window of 60 ps on the means ends near 85 ps, not 75 ps.
* A tile spreads by its own tree (the tile's skew of 39.8 ps), so a tile whose mean is inside the
  window can still hold the earliest pin. Tile 7, with its mean 53 ps before the latest leaf's,
  sets 89.1 ps in trial t1.

We kept the plan's rule of raising early groups and left the late tail where it is. The trials
below changed the window to 52 ps, measure a tile by its view's shortest clock-tree path, fix the
reference at the first measurement, put a tile's buffer ahead of the buffer that drives its pin
(not a BUFx4 at the pin), and count the port budgets from the register that sign-off will take.

Trials
------

=====  ===================================================  =============  =======  =====  =====  =====  =====  =====
trial  change                                               clock buffers  hold     skew   skew   setup  setup  hold
                                                            (tile, latch,  buffers  SS     FF     flow   sign-  sign-
                                                            leaf)                                        off    off
=====  ===================================================  =============  =======  =====  =====  =====  =====  =====
r12    release 1.2                                          none           none     96.9   61.3   23.1   38.5   12.8
t1     the plan: means, window 60 ps, BUFx4 at a tile       0, 4, 27       145      89.1   56.0   23.1   --     --
       pin, BUFx2 at a latch or leaf
t2     earliest pin against the latest pin, reference       9, 24, 712     754      --     --     -8.4   --     --
       measured again each round, BUFx2 everywhere
t3     t2 with the reference fixed, tiles by the view's     5, 5, 37       684      100.9  --     18.4   --     --
       shortest path, window 56 ps, BUFx2 at the tile pin
t4     t3 with the tile's BUFx2 ahead of its own pin        5, 7, 37       368      82.6   54.2   18.4   30.0   12.8
       buffer
t5     t4 with a window of 52 ps                            5, 7, 54       398      78.3   51.9   31.3   41.7   2.9
t6     t5 and every port delay also counted from the        5, 7, 54       940      78.3   51.9   19.7   29.2   13.7
       register now nearest the mean
=====  ===================================================  =============  =======  =====  =====  =====  =====  =====

Skew and slack are in ps, and "--" marks a figure that was not measured. Hold buffers are those
of the stage's two hold repairs (for t2 the first only, since its folder was removed before the
second was read). r12's flow figure is the stage's own "before" line, and its sign-off figures are
those of ``release_6``.

t1 raised the four latches and 27 free leaves more than 60 ps before the latest leaf's mean. The
low end moved to tile 7, which the rule left alone (89.1 ps, ``u_tile7/u_tracking_table.next_tag``
at 650.4 ps).

t2 compared each group's earliest register with the block's latest, and took the latest again in
every round. A tile's latest register by its view (pin plus the longest path) came out 10 ps later
than the flat analysis has it, the first raised tiles then became the latest, and the rounds chased
them: 745 clock buffers, setup -8.4 ps in the stage's final report. Of its 16 latches, 5 lost their
buffers in the hold check (hold 0.1 to 8.8 ps with two buffers, 25 to 34 ps without), the only trial
in which the check removed any.

t3 fixed the reference at the first measurement and put the BUFx2 straight before the tile pins.
That added 50 ps to a tile's mean in the stage's own reading, most of it through the slower edge at
the pin and the view's delay at that slew, and tile 2 became the latest sink (757.8 ps, 100.9 ps of
skew). Each tile's clock pin already has a buffer of its own (release 1.1's four ``tile_clock``
BUFx4 before tiles 4 to 7, and a BUFx12 leaf buffer of the tree before each of tiles 0 to 3), so
from t4 on the new BUFx2 goes ahead of that buffer
and adds 23 to 24 ps at SS and 12 ps at FF. t4 met the target with 82.6 ps.

t5 narrowed the window to 52 ps and reached 78.3 ps, but sign-off read hold at +2.9 ps in ``shift``
at FF from ``core0_req_valid`` into tile 0, against the derived margin of 10.2 ps::

    0.0000    0.3609 v input external delay
    0.0058    0.3953 v u_tile0/core_req_valid (ni_tile)
    0.0007    0.2956 ^ u_tile0/clk (ni_tile)
    0.0029   slack (MET)

The port budgets count from the register nearest the mean clock arrival. The flow's constraints
(``6_final.sdc``) name the register that the flow found at its tree,
``g_injection[4].u_buffer.g_entry[1].request[22]``, whose leaf the routed tree put 15 ps after the
mean at SS. Sign-off takes the register nearest the mean of the final layout
(``g_injection[6].u_buffer.g_entry[1].request[46]``, 360.9 ps at FF), so the stage read this input
about 9 ps better than sign-off, and its repair to 12.2 ps left it at 2.9 ps. In t4 the same repair
had happened to slow this input's buffer. The raised tile pin costs hold at the tile's core inputs,
as the plan expected, and the stale reference hid it.

t6 adds, after the clock buffers, each port's delays again against the register that is now
nearest the mean (4,625 delays, ``g_injection[6].u_buffer.g_entry[0].request[43]`` for ``clk``).
We did not check whether the router keeps both sets of delays or lets the new one replace the
old; either way the repairs read the ports no better than sign-off. The hold repair found 98
endpoints (43 in t5) and placed 940 buffers, and sign-off reads hold +13.7 ps
(``core2_req_valid`` into tile 2, ``shift``, FF) and setup +29.2 ps (``core0_req_valid`` into tile
0, ``func``, SS)::

    PASS  electrical   19 of 19 items passed, 254 s
    PASS  slack        54 of 54 items passed, 254 s
    figures: period_ns=0.943 setup_slack_ns=0.029177 hold_slack_ns=0.013653

The skew is that of t5, since the clock buffers are the same::

    clock_skew level=flat corner=SS clock_pins=57458 skew_ps=78.3 limit_ps=100 min_ps=661.2 min_pin=u_sync_handler.g_queue[1].entry[0][5]$_DFFE_PP_/CLK max_ps=739.5 max_pin=g_injection[2].u_buffer.g_entry[1].request[55]$_DFF_P_/CLK
    clock_skew level=flat corner=FF clock_pins=57458 skew_ps=51.9 limit_ps=100 min_ps=353.7 min_pin=g_port[1].u_injection.tail_due$_SDFFE_PP0P_/CLK max_ps=405.6 max_pin=g_injection[2].u_buffer.g_entry[2].request[31]$_DFF_P_/CLK

The tile alone reads 39.8 ps at SS, as in release 1.2 (``make skew-tile-SS`` on its netlist).

After t6
--------

=========================  ======================  ======================
figure, SS                 release 1.2             t6
=========================  ======================  ======================
earliest pin               642.6 (latch 13)        661.2 (a leaf of
                                                   ``u_sync_handler``)
latest pin                 739.5                   739.5
tiles' means               672.6 to 706.7          695.7 to 707.7
tile clock pins            446.3 to 480.3          469.3 to 486.3
=========================  ======================  ======================

In the stage's own reading, the raised groups now start at 674.1 ps against the reference of
726.1 ps. The seven raised latches all kept their buffer, with hold 13.9 to 45.2 ps at their D pins
in the stage's session. The layout's constraints leave ``scan_en`` free, so the link from the tile
flop into each latch is timed there as in ``shift``. The scan shift simulation (``make top-scan``
with t6's netlist and release 1.2's tile, no delays) passes through all sixteen chains::

    scan: PASS, 16 chains, 7695 cycles

Sign-off's clock and routing checks pass on t6 as well (``--only clocks,routing,antenna``; the kit
has no antenna rules). Skew at the port registers is 22.7 ps at SS against 47.2 ps allowed, and the
clock slew at the typical corner is at most 50.0 ps against 60 ps::

    PASS  routing      6 of 6 items passed, 430 s
    PASS  clocks       21 of 21 items passed, 3085 s

Kept
----

t6 is commit bf399e2 of ``flow/amethyst_ni/tile_clocks.tcl`` (9f6557b mends a comment), which
``make top-eco`` runs through ``ECO_CLOCK_TCL``. Commit 2c9caed before it holds t4's form.
``flow/eco.tcl`` is unchanged, so the tile's ECO stage is as before. The top gains 66 clock buffers
and 940 hold buffers, and ``make cells`` (with release 1.2's tile) counts::

    check_cells: amethyst_ni  42,251 placed (taps 10,498, hold buffers 5,797, clock buffers 970, others 24,986), 20,919 fillers and 124,037 decaps left out
    check_cells: block        8 x 20,879 + 42,251 = 209,283 placed, taps 18,474, hold buffers 10,901, clock buffers 5,794, others 174,114

against 41,243 and 208,275 for release 1.2. The count puts the 61 latch and leaf buffers among the
others, because their names are new to it.

Flat timing on t6
-----------------

``make flat-timing`` on t6 passes all six runs (three modes, two corners) on the flow's
extraction. The worst slack of each group, in ps, against release 1.2 (``release_6``):

======================================  ============  ======
figure                                  release 1.2   t6
======================================  ============  ======
setup at SS inside the tiles            19.8          19.8
setup at SS in the top                  45.4          32.1
setup at SS across the tile edges       40.2          31.4
hold inside the tiles (FF)              11.2          11.2
hold in the top (FF)                    15.3          15.3
hold across the tile edges (FF, shift)  14.5          13.6
======================================  ============  ======

Setup in ``func`` and ``capture`` is the same. The top's setup falls by 13 ps (the flat runs' paths
were not examined; at sign-off the worst is ``core0_req_valid`` into tile 0), and every figure keeps
the floor of 0.

Open and not run
----------------

* The 80 ps aim is met only by a window that leaves 1.7 ps. The late tail under the clock gates of
  ``g_injection[2]`` entries 1 and 2 (739.5 ps) was not brought down; a faster path to those 18
  leaves would give room without more buffers on the early side.
* The early and late arrival of one pin lie 19 to 27 ps apart with no derate, and the cause was
  not found. The window rests on that gap as measured on release 1.2's layout.
* The port reference that t6 adds re-issues every port delay with the new register and
  ``-add_delay``. It cost 940 hold buffers against 398 in t5, and whether the repairs saw both
  references or only the new one was not checked.
* Sign-off's slack and electrical checks were run on t4, t5 and t6, and its clock and routing
  checks on t6 only. Its DRC, LVS, power and IR checks and the flat timing on sign-off's extraction
  were not run on any trial.
* A second run of the stage on t6's routed and extracted database (``t6b``) finds nothing to do
  (raised groups from 674.2 ps against the reference of 726.1 ps, setup +19.7 ps, hold +15.3 ps).
  Without new clock buffers it adds no port reference, so it reads the ports against the flow's
  register, as release 1.2's stage did.
* The trials are on release 1.2's top. The release 1.3 top will be built with the tree of plan
  step 1, and its groups will differ.

Commands
--------

::

    make top-eco TOP_DIR=build/clock-r13/t6 WORK_HOME=$PWD/build/clock-r13/t6 \
        TOP_TILE_VIEWS=build/clock-r13/tile_views ADDITIONAL_GDS=$PWD/build/clock-r13/tile_views/ni_tile.gds \
        -o build/clock-r13/t6/synth/amethyst_ni.v -o $PWD/build/clock-r13/t6/results/asap7/amethyst_ni/base/1_2_yosys.v
    make skew-flat-SS skew-flat-FF skew-tile-SS flat-timing HIER_DIR=build/clock-r13/hier_t6 \
        HIER_TOP_NETLIST=build/clock-r13/t6/results/asap7/amethyst_ni/base/6_final.v \
        HIER_TOP_SPEF_SS=build/clock-r13/t6/results/asap7/amethyst_ni/base/6_final.spef HIER_TOP_SPEF_FF=... \
        HIER_TILE_NETLIST=... HIER_TILE_SPEF_SS=... HIER_TILE_SPEF_FF=...
    signoff run build/clock-r13/so_t6.toml --only slack,electrical -j 4 --out build/clock-r13/so_t6
    FLOW_HOME=/opt/orfs/flow HIER_CORNER=SS HIER_TILE_NETLIST=... HIER_TOP_NETLIST=... HIER_TILE_SPEF=... \
        HIER_TOP_SPEF=... HIER_BOUNDARY_SPEF=... HIER_SDC=constraints/amethyst_ni.sdc HIER_WORK=... \
        CLOCK_WINDOW_PS=60 sta -no_init -no_splash -threads 2 -exit scripts/clock_groups.tcl
