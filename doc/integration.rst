===============================
Amethyst-NI integration notes
===============================

Amethyst-NI is placed eight times on the chip, once per cluster. Each copy is
an L-shaped block of 552.42 by 401.76 um with a 455.274 by 274.59 um notch at
the northeast for the cluster's L2 bank. Its eight cores abut it on the south
and west edges, and the mesh router sits across a channel to the west of its
corner. These notes give what the chip has to provide and what it gets back.
The ports and registers are specified in "Amethyst-NI interface", and the design
and its budgets in "Amethyst-NI specification".

Release 1.6
===========

Release 1.6 builds both levels again from the RTL, on all layers, with two
changes ("Amethyst-NI specification", An acquire's wait and Throughput). The
block's ports, pins and their order, the outline, the bumps, the power grid,
the port budgets and the constraints are those of release 1.5 (``make
pins-compare``). The GDS, the netlists, the Liberty views and the SPEF of both
levels are new.

For the cores, an acquire that is due is now counted by the ready bits, so a
core's ready bits can fall while one of its threads waits to send an acquire,
and the acquire leaves within the round trip of the requests before it plus 16
cycles ("Amethyst-NI interface", Handshake and Where requests meet). For the
mesh, a tile that stores alone now sends a flit in every cycle, 0.5 stores per
cycle, and a store's head and tail still leave in consecutive request slots of
their port. The flits on ``mesh_inj`` are unchanged in format. A core that
follows the handshake and a router that follows the credit rules need no
change.

The hand-off of release 1.6, ``handoff_11``, was made by ``make handoff`` on the
clone of run ``release_12`` at commit 7bc9049, the release commit, after both
levels had been signed off. Read back as the chip reads it, every port group
lies within 2.4 ps of sign-off or below it, and the AXI4-Lite inputs read up to
132.5 ps more pessimistic at SS (release 1.5: 69.5 ps). The block draws
40.04 mW at the virus by sign-off's power check (release 1.5: 39.32 mW). The
hand-off carries two virus activity files: the block's, which holds every tile
copy's activity, and the tile's own.

Release 1.5
===========

Release 1.5 builds both levels again from the RTL, on all layers, with one
change in the tile: the ready bits count a release grant of the same cycle
("Amethyst-NI specification", Release 1.5: the held-back entry). It also holds
ECO 2 of release 1.4 in the RTL. Every mask of both levels re-spins. The
block's LEF, the tile's LEF, the pins and their order, the outline, the bumps,
the power grid, the port budgets and the constraints are those of releases
1.3 and 1.4 (``make pins-compare``). The GDS, the netlists, the Liberty views
and the SPEF of both levels are new, and the spare groups stand where release
1.3 placed them, all complete.

For the cores, one thing changes. After a cycle in which the tile grants a
parked release, a thread's ready bit is low in the next cycle if, after the
grant and the requests that the resource rule counts, the tile would be short
of an entry or a slot beyond the held-back pair ("Amethyst-NI interface",
Handshake). Before, the bits could stay high there and one more load or store
was taken into the entry held back for the next grant. A core that follows the
handshake needs no change. The ready bits fall at most one cycle more often
at a nearly full table or injection queue, and the load and store rates of the
interface are unchanged.

The hand-off of release 1.5, ``handoff_8``, was made by ``make handoff`` on the
clone of run ``release_9`` (commit 5f71cc6). Read back as the chip reads it,
every port group lies within 3.4 ps of sign-off or below it, and the AXI4-Lite
inputs read up to 69.5 ps more pessimistic at SS (release 1.4: 110.8 ps). The
block draws 39.32 mW at the virus at sign-off (release 1.4: 39.73 mW), and the
combined IR map reads 1.14% on VDD and 0.87% on VSS at 1.25 times that power.

Release 1.4
===========

Release 1.4 is release 1.3 with one metal-only change, ECO 2 ("Amethyst-NI
specification", ECO 2), made on release 1.3's routed layouts after its
tape-out. Every cell, its place and the fill stay, so the chip re-spins only
these masks of each block copy:

=================  ===========================  ==================================
level              masks that change            what changed
=================  ===========================  ==================================
``ni_tile``        M2, M3, M4, V1, V2, V3, V4   11 spare cells wired in, 27 nets
                                                routed again, one new V4 cut
``amethyst_ni``    M2, M3, M4, V1, V2, V3       2 spare cells wired in, 6 nets
(own cells)                                     routed again
block with its     M2, M3, M4, V1, V2, V3, V4   both of the above
eight tiles
=================  ===========================  ==================================

M1, M5 to M9, V5 to V8 and every base layer are release 1.3's (``make
mask-diff``). The LEF of the block and of the tile, the pins and their order,
the outline, the bumps, the power grid, the port budgets and the constraints
are unchanged. The GDS, the netlists, the Liberty views and the SPEF of both
levels are new, and the virus activity file is written again from the new
netlists. The tile's slow and fast timing views differ from release 1.3's by
at most 0.6 ps in any table value, from the wires routed again near its
ports' paths (``views/ni_tile_eco2``).

The hand-off of release 1.4, ``handoff_7``, was made by ``make handoff`` on the
clone of run ``release_8`` (commit 78cf914). Its manifest notes changes not
committed, which are the sign-off figures that the release run recorded in
``runs/signoff.csv``. Read back as the chip reads it, every port group lies
within 3.4 ps of sign-off or below it, and the AXI4-Lite inputs read up to
110.8 ps more pessimistic, as in release 1.3.

For software, two registers change meaning ("Amethyst-NI interface",
Configuration registers and Synchronization handler):

* TILE_ERRORS counts a store acknowledgment with status error as well as a
  dropped response. A store that the synchronization handler answers (a store
  sent to a lock word's node by mistake) therefore counts in both TILE_ERRORS
  and LOCK_ERRORS.
* An acquire of a lock that the requesting thread already holds (same node,
  tile and thread) is answered with status error and counted in LOCK_ERRORS,
  and the thread keeps the lock. Release 1.3 answered fail, on which a core
  that retries would spin forever. Another thread, or the same thread number
  elsewhere, still gets fail.

Release 1.3
===========

Release 1.3 builds both levels again from the RTL, which now holds release 1.2's
change (the tracking table's next tags clear in reset). For the chip it
changes no pin, pin order, outline, bump, grid, port budget or constraint, so
the chip integrates it as it did release 1.2. What changes is this:

* Both levels carry groups of spare cells for later metal-only changes: 25
  groups in each tile and 120 at the top, ten cells a group ("Amethyst-NI
  specification", Spare cells). They are ordinary cells in the netlists, the
  GDS and the DEF, named ``spare_<group>_<kind>``, with every input on their
  group's tie net ``spare_<group>_low`` and no output loaded. The spare flops
  are unclocked and stand outside the scan chains. They draw leakage only and
  no timing path runs through them, so the Liberty views show them only in
  the areas.
* The layouts, netlists, GDS and parasitics of both levels are new, and the
  tile's Liberty views differ from release 1.2's in their clock-tree paths and
  port arcs (``views/ni_tile``). The tile's LEF is unchanged.
* The top's clock tree is balanced across the hierarchy in its repair stage:
  the skew over every register of the block is 81.5 ps at SS (release 1.2:
  96.9 ps). The block's insertion delay moves with it (Clocks, below).
* Power at the virus rises by 2.9% at the block (Supply, below), most of it
  in the hold buffers that the clock balance took.

Release 1.2 was a functional ECO on release 1.1's routed tile, with the same
change in the tracking table, and release 1.2's layouts are rebuilt only from
its own commit.

Placement and pins
==================

The coordinates below are in um from the block's origin, its southwest corner.
They are read from the routed top of run ``release_7`` (release 1.3), whose outline is the
frozen one of the specification's limits.

The outline of the L runs through (0, 0), (552.42, 0), (552.42, 127.17),
(97.146, 127.17), (97.146, 401.76) and (0, 401.76). The corner block, from
(0, 0) to (97.146, 127.17), holds the crossbar, the handler, the registers and
the clock root, and all the shared pins are on its west edge. The south leg is
127.17 um tall and the west leg 97.146 um wide. The west leg's tiles stand
10 um off the notch, because the links of tiles 6 and 7 need that strip beside
M7 to reach the corner.

.. list-table::
   :header-rows: 1
   :widths: 7 9 26 10 30 18

   * - tile
     - leg
     - outline
     - placed
     - ``core<i>_`` pins
     - mesh port at reset
   * - 0
     - south
     - x 108.384 to 187.224
     - R0
     - south edge, x 98.076 to 186.012
     - 0
   * - 1
     - south
     - x 198.672 to 277.512
     - R0
     - south edge, x 188.364 to 276.300
     - 1
   * - 2
     - south
     - x 288.960 to 367.800
     - R0
     - south edge, x 278.652 to 366.588
     - 0
   * - 3
     - south
     - x 379.248 to 458.088
     - R0
     - south edge, x 368.940 to 456.876
     - 1
   * - 4
     - south
     - x 469.536 to 548.376
     - R0
     - south edge, x 459.228 to 547.164
     - 0
   * - 5
     - west
     - y 138.528 to 217.368
     - MX
     - west edge, y 139.692 to 216.156
     - 1
   * - 6
     - west
     - y 228.720 to 307.560
     - MX
     - west edge, y 229.884 to 306.348
     - 0
   * - 7
     - west
     - y 318.912 to 397.752
     - MX
     - west edge, y 320.076 to 396.540
     - 1

South-leg tiles span y 8.112 to 86.952 and west-leg tiles x 8.064 to 86.904,
so every tile is 78.84 um square. MX is a mirror about the x axis (FS in DEF).

A tile has its core pins on its west edge and its link, configuration, scan,
reset and clock pins on its north edge. A south-leg tile, placed R0, faces the
bus corridor with its north edge, and its core wires run from its west edge
down the channel beside it and east along the 8 um strip below the tiles to the
block's south edge. Its 206 core pins are on M5, spread from the west side of
that channel to near the tile's east end, and the westmost pin takes the
tile's highest pin so that no two wires cross. A west-leg tile, placed MX, turns its north edge towards the
corner, and its 206 core pins face its own pins across the 8 um strip on the
block's west edge, on M4. Core ``i`` should be placed with its port edge against
the pins of tile ``i``.

The shared pins are on the west edge of the corner on M4, in this order from
the south:

=====================  ====================
pins                   y
=====================  ====================
scan                   1.116 to 7.116
``rst_n``              7.260
mesh port 0            7.452 to 56.412
``clk``                56.604
mesh port 1            56.796 to 105.756
AXI4-Lite              105.948 to 125.628
``cfg_phase``          125.820
=====================  ====================

The block routes on M1 to M7 and uses M8 and M9 for its power grid only, so
nothing of the chip can be routed over it.

Supply
======

The block has one supply, VDD at 0.7 V nominal, with VSS. Bumps are on a 50 um
grid with centres at 12 um plus multiples of 50 um from the block origin, VDD
and VSS in a checkerboard with VDD at (12, 12), and only where a 20 um pad lies
wholly inside the outline. The routed top of run ``release_7`` has 43 of them,
22 VDD and 21 VSS, and none over the notch. The chip's bump plan must line up
with this grid.

====================  ==============================  ===========================
rows (y)              columns (x)                     bumps
====================  ==============================  ===========================
12, 62 and 112        12 to 512, every 50             33, over the corner and
                                                      the south leg
162 to 362, every 50  12 and 62                       10, over the west leg
====================  ==============================  ===========================

Each bump feeds the M9 straps of its net under its pad: two, and four under the
pads of the three western columns (x = 12, 62 and 112 um), 64 VDD and 60 VSS
feed points in all. The power virus keeps both mesh ports injecting every cycle
and loads back the words that its stores write, so that 1.78 response flits
return every cycle ("Amethyst-NI specification", Power). Its figures, with the
current taken at 0.7 V, are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - at the virus
     - at 1.25 times
     - from
   * - block power
     - 40.0 mW
     - 50.0 mW
     - sign-off power check at TT, ``release_12``
   * - block power, flat, tile copies at their own activity
     - 49.0 mW
     - 61.2 mW
     - ``make workload-power``, ``release_12``
   * - current per rail (VDD in, VSS out), flat figure
     - 70.0 mA
     - 87.5 mA
     - the flat figure divided by 0.7 V
   * - mean current per bump, flat figure
     - 3.2 mA VDD, 3.3 mA VSS
     - 4.0 mA VDD, 4.2 mA VSS
     - the same, over 22 and 21 bumps
   * - one tile's power, in its own virus run
     - 2.96 mW
     - 3.70 mW
     - tile sign-off, ``release_12``

Sign-off counts each tile copy at the 2.96 mW of the tile testbench's own virus,
whose stores do not load, while the copies draw 4.16 to 4.17 mW in the top's
virus (``make ir-map`` of ``release_12``). The chip should therefore plan with the
flat figure. Release 1.2 drew 38.6 mW at sign-off and 47.7 mW flat, release 1.0
68.6 mW and 65.3 mW. No run measures the current of a single bump.

The specification shares the 3% drop limit at 1.25 times the virus power out
between the levels as 0.5% in the tile and 1.9% in the top, taken at the virus
power (0.5 + 1.9 = 2.4 = 3 / 1.25), because the drops of the two grids add.

=================================  =====  ===============  ===============  ==============================
level                              share  VDD              VSS              from
=================================  =====  ===============  ===============  ==============================
tile, at the virus                 0.5%   0.16% (1.1 mV)   0.13% (0.9 mV)    tile sign-off, ``release_12``
top, at the virus                  1.9%   0.90% (6.3 mV)   0.67% (4.7 mV)   sign-off, ``release_12``
tile and top added, at 1.25 times  3%     1.17% (8.2 mV)   0.86% (6.0 mV)   ``make ir-map``, ``release_12``
=================================  =====  ===============  ===============  ==============================

In the map of run ``release_12`` the worst VDD instance is ``clkbuf_leaf_21_clk``
at (72.09, 101.79) and the worst VSS instance ``leaf_clock_17086`` at (67.85,
78.84), both in the corner block. The combined figures analyse the top with
every copy at its own power in the top's virus (4.161 to 4.171 mW) rather than
the tile run's 2.96 mW, and the tile at the activity of the busiest copy.
The top's figures take each bump as an ideal source at the straps under its pad,
and the tile's take its supply pins as ideal. The chip may therefore count on at
most 1.17% (VDD) and 0.86% (VSS) of drop (run ``release_12``, release 1.6)
from a bump to any cell of the block at 1.25 times the virus power. It must hold
every bump at the nominal supply itself, since the drop of the package, the bumps
and the chip's own grid above M9 is not in these figures.

Clocks
======

The chip supplies one clock, ``clk``, at 943 ps. The block makes ``cfg_clk`` (1,886
ps) from it with a clock gate and needs no second clock. The block's insertion
delay is in its Liberty views. The mean arrival of ``clk`` at the block's
registers is 608.1 ps at SS and 335.1 ps at FF, midway between the early and
the late arrival of the reference register (hand-off ``handoff_11`` of
``release_12``), and
the port budgets count from it. The chip's tree balances the block's ``clk`` pin
against the cores and the router, whose port budgets (377 ps for the cores,
472 ps for the router) already include the skew between them and the block.

The AXI4-Lite port runs on ``cfg_clk``, which does not leave the block. The
configuration master runs on ``clk`` and uses ``cfg_phase`` to find the
``cfg_clk`` edges. A ``clk`` edge that ends a cycle with ``cfg_phase`` high is a
``cfg_clk`` edge, and the master launches and samples the AXI4-Lite signals only
at those edges. Its outputs must reach the block's pins at most 850 ps after the
edge, and the block's outputs are stable 850 ps before the next ``cfg_clk`` edge.

Reset
=====

``rst_n`` is active low and synchronous to ``clk``, and it is the only reset of
the block, for both clock domains. It must be held low for at least 16 ``clk``
cycles, and its input delay at the block pin is within 472 ps.

The chip must assert and release ``rst_n`` on the same edges as the reset of the
eight cores, the network interface of every other cluster, the mesh routers and
the homes. Credits and outstanding requests are shared among all of them. A
block reset alone would empty its ejection buffers while the router still held
their credits, and a late response to a request from before the reset would
match a new request with the same tag. The simplest way is one reset register
tree for the whole group, so that every member samples the same value at the
same edge. There is no supported way to reset one cluster or one core alone.

Scan and test
=============

The block has sixteen scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, with
``scan_en`` on its own buffer tree. Shift runs at 100 MHz on ``clk``, and the
``cfg_clk`` flops shift on ``clk`` because ``scan_en`` opens every clock gate. The
chains invert, because the kit's scan flops have only an inverted output, and
the chain list from the layout gives each chain's length and polarity. Capture
is launch-on-capture at 943 ps with ``scan_en`` low. In functional mode the chip
holds ``scan_en`` low.

Configuration at boot
=====================

After reset the block works with the reset register values, which are enough
for a single-node test (node 0, slot ``k`` to node ``k``, even tiles on port 0).
On the chip, boot software writes NODE, INTERLEAVE, NODE_MAP0, NODE_MAP1,
LOCK_BASE_LO, LOCK_BASE_HI and PORT_MAP before any core issues a request. The
address map and PORT_MAP are changed later only while every tile of the cluster
is idle.

Every cluster's node map must be the same, so that all of them find one home
for an address. The lock region of a cluster must map to that cluster's node.
With INTERLEAVE at 2 or more the 256-byte region lies in one slot. With a
smaller INTERLEAVE the slots that the region covers must all name the cluster.

What the block expects of the mesh and the homes
================================================

* The router returns a credit for each flit it takes from ``mesh_inj<p>``, per
  class, and starts with 6 credits per class for each of the block's ejection
  ports.
* The mesh and the homes keep the order of flits from one local port to one
  home within a class. The block relies on it for a thread's load after its own
  store to the same address.
* A home answers every load and store exactly once with the expected response
  type. It sends the response to the request's ``src_node`` and ``src_tile`` and
  copies ``tag`` and ``thread``.
* Acquires and releases are sent to the handler (``dst_unit`` sync) of the
  lock's home node, which is one of the eight Amethyst-NI blocks.

Views handed off
================

The ``handoff-files`` target (``flow/handoff.mk``) collects the hand-off in
``build/handoff`` from the routed levels, with the block's files in
``amethyst_ni/`` and the tile's in ``ni_tile/``, and writes ``manifest.txt``
with the commit and a checksum for each file. The hand-off of release 1.3, run
``handoff_6``, was made by ``make handoff`` on the clone of run ``release_7``
(commit b985853). Release 1.2's was ``handoff_5`` on the clone of ``release_6``
(commit e04cef9). Its manifest notes changes not committed, which are the
figures that the sign-off runs recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 30 38 16 16

   * - file
     - contents
     - made by
     - run and commit
   * - ``amethyst_ni.gds``
     - the block with the eight tiles merged
     - ``make top-eco``
     - ``release_7``, b985853
   * - ``amethyst_ni.v``
     - the routed netlist with the scan chains stitched and the spare cells
     - ``make top-eco``
     - ``release_7``, b985853
   * - ``amethyst_ni.spef``
     - parasitics of the routed top, extracted by OpenROAD with the platform's
       rules, as sign-off extracts them
     - ``make top-views``
     - ``handoff_6``, b985853
   * - ``amethyst_ni.lef``
     - block abstract (L outline, pins, blockages up to M9)
     - ``make top-views``
     - ``handoff_6``, b985853
   * - ``amethyst_ni_{slow,typical,fast}.lib``
     - timing views of the block in functional mode, one corner a session, for
       ``func`` and ``capture``
     - ``make top-views``
     - ``handoff_6``, b985853
   * - ``amethyst_ni_shift_{slow,typical,fast}.lib``
     - timing views of the block in shift mode
     - ``make top-views``
     - ``handoff_6``, b985853
   * - ``amethyst_ni_{func,capture,shift}_{slow,typical,fast}.sdc``
     - the block's constraints for one mode at one corner, with plain delays
     - ``make top-views``
     - ``handoff_6``, b985853
   * - ``ni_tile.lef``, ``ni_tile_{slow,typical,fast}.lib``
     - tile abstract and timing views, as committed in ``views/ni_tile``
     - ``make tile-views``
     - ``release_7``, b985853
   * - ``ni_tile.gds``, ``ni_tile.v``, ``ni_tile.spef``
     - the routed tile with its spare cells, and the router's parasitics of it
     - ``make tile-eco``
     - ``release_7``, b985853
   * - ``amethyst_ni_virus.saif``
     - switching activity of the routed block in the power virus, cycles 1,004
       to 5,003 of the top testbench's virus run, at 943 ps
     - ``make virus-activity``
     - ``release_7``, b985853
   * - ``ni_tile_virus.saif``
     - switching activity of the routed tile in the tile testbench's virus run,
       cycles 2,007 to 6,006, at 943 ps
     - ``make virus-activity``
     - ``release_7``, b985853

Timing the block by its views
-----------------------------

The chip times the block with the LEF, the Liberty view of one corner (the
shift view in shift mode) and the constraints of the mode and corner it times,
one corner a session. Each
constraint file gives the port budgets as plain delays from the ``clk`` edge at
the block's pin. A budget counts from the clock arrival at the register nearest
the mean arrival, and the file adds that register's late arrival to a maximum
delay and its early arrival to a minimum, for inputs, and subtracts them for
outputs. At SS in ``handoff_11`` the arrivals are 568.4 and 647.8 ps, so a core
input's maximum delay is 377 + 647.8 = 1,024.8 ps and its minimum is 568.4 ps. The files of
another corner hold that corner's arrivals, so they must not be mixed.

The files also keep the port drivers and loads of the budgets and the 5%
derate. The views give the clock-to-output arcs without derate, so the derate
must stay on in any session that reads them. The views have a single clock
pin, so the AXI4-Lite ports are timed on ``clk`` with two cycles for setup and
none added for hold, as the master sees them through ``cfg_phase``. ``make
handoff-check`` reads the hand-off in this way with a wrapper that gives every
pin a port, and compares every port group's worst slack with sign-off's at SS
and FF. In run ``handoff_6`` every group was within 3.4 ps of sign-off or below
it in every mode, as in ``handoff_5``. In the earlier run
``handoff_1`` the figure was 1.6 ps in ``func`` and ``capture`` and 3.1 ps in
``shift``, in ``handoff_2`` 4.2 ps, and in ``handoff_3`` (on ``release_4``'s layouts,
which ``release_5`` repeats) and ``handoff_4`` 3.4 ps. The AXI4-Lite inputs read
up to 110.8 ps pessimistic in ``handoff_6``, against 141 ps in ``handoff_5`` and
``handoff_4`` and 96 ps in ``handoff_2``.

The files are written for the views. A chip that times the routed netlist
flat must declare ``cfg_clk`` itself, on the output of
``u_clock_divider.u_cfg_clock_gate.u_icg`` with edges 1, 2 and 5 of ``clk``,
and put the AXI4-Lite delays on it in place of the two-cycle paths. That has
not been tried.

Figures that the hand-off is measured against, and whether the block is signed
off, are in the README's table of targets.
