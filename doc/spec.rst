==========================
Amethyst-NI specification
==========================

Amethyst-NI is the network interface of one cluster of our 64-core processor.
It sits between the cluster's eight cores, eight hardware threads each, and the
two local ports of the mesh router, and it keeps every thread's loads, stores,
acquires and releases in release-consistency order. The block is built in ASAP7
for a 943 ps clock (1.06 GHz). It contains eight placements of one hardened
tile, ``ni_tile``, and a top level, ``amethyst_ni``, with the crossbar onto the
mesh, the synchronization handler and the configuration registers. There are no
macros. The customer's text is "Amethyst-NI requirements", and everything seen
at the ports and registers is in "Amethyst-NI interface".

Structure
=========

Tile
----

A tile serves one core and takes at most one request per cycle. It has five
units.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - what it does
   * - request port
     - Registers every core input at the tile edge and drives a registered
       ready bit per thread. Each thread has a sync slot for a parked acquire
       or release and a one-request hold register.
   * - tracking table
     - ``TRACK_DEPTH`` entries in flops, indexed by the tag that travels with
       the request. An entry holds a valid bit, the thread, the opcode, and for
       a load the returned data and a data-valid bit. Each thread keeps its
       outstanding load tags in issue order.
   * - thread counters
     - An outstanding load count and store count per thread. A release waits
       until both of its thread's counts are zero.
   * - packetizer
     - Maps the address to its home node, builds one or two 128-bit flits and
       writes them into the 8-flit injection queue, which feeds the ``inj_`` link.
   * - depacketizer
     - Takes response flits from the ``ej_`` link into the 8-flit ejection
       queue, reads the entry named by the tag, updates the counters, keeps
       load data and drives the core response port.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - what it does
   * - corner buffers
     - A 4-flit buffer per tile at the end of its ``inj_`` link.
   * - injection crossbar
     - Two port arbiters. Each picks one request per cycle, round-robin among
       the four tiles that the port map gives it, and passes the handler's
       responses in their own class.
   * - ejection side
     - A 6-flit buffer per class per mesh port, and a two-entry link register
       per tile that both ports can write in one cycle.
   * - synchronization handler
     - The 32-entry lock table in flops. Answers every request that reaches
       the block.
   * - configuration
     - AXI4-Lite registers on ``cfg_clk``, the clock divider, the error counters
       and ``cfg_phase``.
   * - reset register
     - Registers ``rst_n`` once for every flop of the block.

Data flow
=========

Take a load from thread 2 of core 3. The tile registers the request, gives it a
free tracking entry (say tag 9), counts it in thread 2's load counter, finds the
home node from the address and writes one flit into its injection queue. The
flit crosses the ``inj_`` link to tile 3's corner buffer. Port 1 carries tile 3's
flits under the reset port map, so port 1's arbiter sends it to the router when
its turn comes and a request credit is free. The home answers with a load-data
flit that carries tag 9 and ``dst_tile`` 3. It arrives on either mesh port, waits
in that port's response buffer, moves to tile 3's link register and crosses the
``ej_`` link into the tile's ejection queue. The depacketizer writes the data into
entry 9 and decrements thread 2's load counter. The data goes to the core as
soon as every earlier load of thread 2 has gone, and entry 9 is then free.

A store is the same with two flits (the address in the head, the data in the
tail) and a store acknowledgment in place of the data, which frees the entry at
once. An acquire waits in the thread's sync slot until the thread's earlier
releases are acknowledged and then goes to the lock's home as a one-flit request
to the handler there. A release waits in the sync slot until both counters of
its thread are zero, is completed to the core at once, and goes to the lock's
home as a request that counts as a store.

Requests and responses are separate classes all the way, with their own credits
at both mesh ports, so a response never waits behind a request. Tiles send only
requests and receive only responses. The handler receives only requests and
sends only responses. Every response already owns a tracking entry and the core
response port has no backpressure, so every response that arrives is consumed.

The protocol was checked in Murphi before the RTL, in a message model and a
model of the tile's pipeline. "Amethyst-NI protocol models" describes both, what
they check, what they leave out and the decisions they forced.

Pipelines
=========

Core request
------------

The request inputs go straight into the input register at the tile edge, so
nothing is decided in the cycle that a request is presented. Cycle ``n`` ends at
edge ``n + 1``.

====  ===========================================================================
edge  the request
====  ===========================================================================
1     taken into the input register
2     decoded. A load or store takes its entry, bumps its counter and is written
      into the injection queue as one or two flits. An acquire or release goes to
      the sync slot, and a request of a thread whose sync slot or hold register is
      busy goes to the hold register. The thread's ready bit can fall here.
3     at the head of the queue, in the ``inj_`` output register if a credit is held
4     in the tile's corner buffer
5     picked by its port, in the ``mesh_inj`` output register
====  ===========================================================================

Because the ready bit can only fall at edge 2, one more request of the same
thread can be taken at edge 2, and the hold register exists for it. The ready
logic also counts the request in the input register and one more that may be
taken, so that a request it lets in always finds its entry and queue slots. One
entry and one queue slot are held back for the sync slots, so that a release
grant never waits for room behind ordinary traffic.

Acknowledgment to release completion
------------------------------------

The requirement is at most 7 cycles from an acknowledgment at the mesh pin to
the release completion at the core port. The path takes six edges, which leaves
one cycle of margin.

====  ===========================================================================
edge  where the acknowledgment is
====  ===========================================================================
1     captured in the top's response buffer from ``mesh_ej<p>``
2     routed by the crossbar into the tile's link register at the corner
3     captured in the tile's ``ej_`` input register
4     at the ejection queue head, which is bypassed when the queue is empty, and
      its entry read by tag
5     counter decremented, tested for zero and the release granted
6     release completion launched on ``core_rsp``
====  ===========================================================================

Counter path
------------

Edge 5 is the path that the requirements name, because the zero test and the
grant fan out over eight threads in one cycle. We keep the subtractor out of it.
A thread's count becomes zero when it is one and is decremented, so the tile
keeps a registered "count is one" flag and a "count is zero" flag per counter,
and the zero test of the new value is a two-level function of those flags and
the decoded thread of the response. The grant is then a priority pick over the
eight threads whose sync slot holds a release and whose two counters are zero
next, and it writes the completion register, the release flit and the held-back
entry. The first review estimated this path at about 530 ps at the slow corner
against 915 ps available. No increment can hit a thread with a parked release in
the same cycle, because that thread's later requests wait in its hold register.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 24 36

   * - mode
     - ``clk``
     - ``cfg_clk``
     - ``scan_en``
     - budgets in force
   * - ``func``
     - 943 ps
     - 1,886 ps
     - 0 by case analysis
     - core, mesh, AXI4-Lite
   * - ``capture``
     - 943 ps
     - 1,886 ps
     - 0 by case analysis
     - core, mesh, AXI4-Lite
   * - ``shift``
     - 10,000 ps
     - none, the gate is open
     - timed as an input
     - scan ports

``cfg_clk`` is made from ``clk`` by an integrated clock gate whose enable is high in
every other cycle, so it is synchronous with ``clk`` and timed with it as one
domain. Its high phase is half a ``clk`` period, so its duty cycle is 25%.
Outside the block the AXI4-Lite master aligns to it with ``cfg_phase``. Capture is
launch-on-capture at speed.

Every flop is a scan flop without asynchronous reset, because ASAP7 has no scan
flop with one, and this is why the reset is synchronous. The kit's scan flops
have only an inverted output, so the chains invert. Each tile has four chains,
and the top joins the 32 tile chains two by two with its own flops into sixteen
chains at ``scan_in`` and ``scan_out``. A lockup latch sits at every crossing
between a tile's chain and the top's part, because the tile's tree and the top's
tree have different insertion delays. ``scan_en`` gets its own buffer tree. The
chains are stitched by location after the first global placement.

Clock gates are integrated clock-gating cells behind the ``ni_clock_gate``
wrapper. They gate the entries of the injection and ejection queues, the
tracking table and the lock table in their write-enable groups, and make the
divided clock. The test enable of every gate is ``scan_en``, so shift reaches the
``cfg_clk`` flops on ``clk``. While the reset is in force every enable is forced on,
or the gated tables would keep their power-up contents.

The tile's clock pin is on its north edge with the link pins. Inside the tile
the skew limit is 80 ps. The top's tree starts at ``clk`` on the west edge of the
corner and is balanced against each tile's insertion delay, read from the tile's
timing view, to stay within 100 ps across the hierarchy. The far tile of the
south leg is about 450 um from the root, so the top's tree has to delay the
near tiles and the corner to match it.

Floorplan
=========

Tile
----

The first estimate is 26,000 cells at about 0.12 um2 each, which is 3,120 um2
of cells. At the required 58% utilization that needs 5,380 um2, and we take a
square of about 74 by 74 um (5,476 um2), rounded to the placement grid
(0.054 by 0.27 um) in the floorplan script. The outline joins the limits at RTL
freeze, from the first synthesis.

The core pins are on the tile's west edge. The link, configuration, scan, reset
and clock pins are on its north edge, which we call the NoC edge. The tile
routes on M1 to M6.

Block outline
-------------

The block is an L with the notch at the northeast for the L2 bank. The corner
block at the southwest holds the crossbar, the handler, the registers and the
clock root. The south leg holds tiles 0 to 4 in a row, tile 0 next to the
corner, and the west leg holds tiles 5 to 7 stacked above the corner, tile 5
next to it. Channels between tiles are 12 um, the largest the requirements
allow.

South-leg tiles are placed R0, so their NoC pins face north into the bus
corridor, and their core signals run down the channel on their west side to
core pins on the block's south edge. West-leg tiles are placed MX, so their NoC
pins face the corner and their core pins sit on the block's west edge. The mesh
and AXI4-Lite pins are on the west edge of the corner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - part
     - size (um)
     - derived from
   * - tile
     - 74 x 74
     - 26,000 x 0.12 um2 / 0.58
   * - south leg
     - 504 x 114
     - corner 74 + 5 x (12 + 74) wide, tile 74 + corridor 40 tall
   * - corner
     - 74 x 114
     - as wide as the west leg, as tall as the south leg
   * - west leg above the corner
     - 74 x 258
     - 3 x (12 + 74)
   * - bounding box
     - 504 x 372
     - 
   * - notch
     - 430 x 258
     - 
   * - block area
     - 76,550 um2
     - bounding box less notch

The 224,000 placed cells take about 26,900 um2, so the whole block is at about
35%. The corner carries the top's own cells, about 16,000 at 1,920 um2 on
8,440 um2, and most of its area goes to the wiring of eight links and two mesh
ports that meet there.

Bus corridor and channels
-------------------------

The top routes on M1 to M7 and M7 is vertical, so nothing horizontal can pass
over a tile, which routes up to M6. The links of the south leg therefore run in
a corridor along the north side of that leg, between the tiles and the notch,
on M2, M4 and M6. A link is about 300 wires (two 128-bit flit buses with their
valid and credit wires, and the configuration, scan and reset wires). At its
west end the corridor carries all five links, tile 0's included, so about 1,500
wires. M2, M4 and M6 give 27.8, 20.8 and 15.6 tracks per um. After the power
rails and straps and via access we count on about 38 per um, and 1,500 wires
need about 40 um. The corridor narrows to the east as links drop out, and the
spare width there holds the links' repeaters. The corridor is routing area for
the links, not a channel between tiles.

Over the west leg the links of tiles 6 and 7 run on M7 across the tiles below
them. Over tile 5 that is about 600 wires against about 684 usable M7 tracks on
74 um, which is tight, and the top's M7 power straps must leave those tracks
free.

A channel between tiles carries one tile's core wires, 206 of them (126 request
inputs, 8 ready bits and 72 response outputs), on the vertical layers M3, M5 and
M7. At the same 38 usable tracks per um, 12 um gives 456 tracks, which leaves
room for repeaters, tap cells and straps.

Power
=====

Bumps
-----

Bumps sit on a 50 um grid over the outline only, VDD and VSS in a checkerboard.
The centres are at 12 um plus a multiple of 50 um from the block origin, and a
bump is placed only where its 20 um pad lies wholly inside the outline. The
leg widths are chosen with this grid so that each leg holds at least two
columns or rows. The 74 um west leg holds columns at 12 and 62 um (pads from 2
to 22 and 52 to 72 um). A grid centred at 25 um would give it only the column
at 25 um, because a pad at 75 um would stick out. The 114 um south leg holds
rows at 12 and 62 um. This gives 32 bumps, 16 per rail, in 8 rows of 2 over the
west leg and corner and 10 columns of 2 over the south leg.

The inner corner of the L is where the virus current gathers and the notch
thins the array. The bump at (112, 112) is lost because its pad would reach
into the notch, so the straps and vias there are sized first.

Grid
----

The tile has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. The
top adds M7 straps over everything and M8 and M9 for power only. Each bump feeds
the M9 straps under its pad, and those points are the sources for the IR
analysis. Hot spots are cleared with added straps and vias and by spreading
clock buffers, and timing is closed again after every grid change.

IR budget
---------

The limit is a static drop of 3% per rail at 1.25 times the virus power. Static
drop is linear in current, so this is 2.4% at the virus power. The drops of the
tile grid and the top grid add, so we share the 2.4% out as 0.5% inside the
tile and 1.9% in the top (0.5 + 1.9 = 2.4 = 3 / 1.25). At the nominal 0.7 V
that is 3.5 mV in the tile and 13.3 mV in the top. The signoff limits of the two
levels hold these shares, and our own map adds the tile's and the top's drop
for every instance and scales the sum to 1.25 times the power.

The virus keeps stores with alternating data queued in every tile, so both mesh
ports inject a flit every cycle and an acknowledgment returns every cycle. The
top testbench makes it in under 50,000 cycles. The tile testbench's virus run
gives the tile its share of the block's traffic, with injection credits at one
flit in four cycles (two per cycle over eight tiles) and one acknowledgment in
eight cycles, one for each store sent. Every tile placement at the top is
counted with that run's power.

Port budgets
============

Block
-----

The budgets are input and output delays outside the block. What is left of
the period, less the 28 ps setup uncertainty, is the block's side.

==========  ========  ==============  ===========  ==========================
ports       clock     outside         block side   reason
==========  ========  ==============  ===========  ==========================
core        ``clk``   377 of 943 ps   538 ps       the cores abut
mesh        ``clk``   472 of 943 ps   443 ps       the router is across a
                                                   channel
AXI4-Lite   cfg_clk   850 of 1,886    1,008 ps     divided clock
                      ps
==========  ========  ==============  ===========  ==========================

Tile
----

Every tile port except ``clk``, ``rst_n`` and scan is registered inside the tile
edge, so the tile's side of every path is one flop and a pin buffer. The tile
is hardened once, so its budgets come from the worst placement. For each port
group the tile's input and output delay is the block's outside budget plus the
top's wire delay to the farthest tile.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - tile ports
     - top's share
     - tile input and output delay
     - tile's side
   * - ``core_``
     - 377 ps outside plus about 100 ps of wire from the block edge down a
       channel (up to 120 um)
     - 480 ps
     - 435 ps
   * - ``inj_``, ``ej_``, ``cfg_``, ``rst_n``
     - about 700 ps from a corner flop to tile 4 over about 450 um of repeated
       wire, as the first review found
     - 700 ps
     - 215 ps

The tile's side is 943 ps less 28 ps of uncertainty and the delay. The top must
then close its own wires within the top's share, and the flat timing across
the hierarchy checks both together with the real skew between the tile's and
the top's trees. ``rst_n`` has the link's budget because it comes from the reset
register in the corner and drives the tile's reset tree without a further flop.
The tile's reset tree must therefore fit in 215 ps at the slow corner. The
``cfg_`` inputs come from ``cfg_clk`` registers and are timed on ``clk`` as one
domain.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - item
     - size
     - reason
   * - ``TRACK_DEPTH``
     - 24
     - accepted 16 to 32, with a 5-bit tag at any depth
   * - thread counters
     - 5 bits
     - up to 24 outstanding per thread, 6 bits at 32 entries
   * - injection queue
     - 8 flits
     - requirements
   * - ejection queue
     - 8 flits
     - requirements, also the top's credits per tile
   * - corner buffer
     - 4 flits
     - the ``inj_`` credit loop is 4 cycles (send, capture at the corner, read
       out with the credit launched, credit captured in the tile)
   * - class buffers
     - 6 flits
     - the credit loop through the router is 4 cycles, with two to spare
   * - tile link register
     - 2 flits
     - both ports can deliver to one tile in one cycle
   * - lock table
     - 32 entries
     - requirements

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - cells
     - estimate
     - synthesized
   * - ``ni_tile``
     - 26,000
     - measured at the first synthesis, see the README
   * - ``amethyst_ni``, own cells
     - 16,000
     - measured at the first synthesis, see the README
   * - unique
     - 42,000
     - measured at the first synthesis, see the README
   * - placed
     - 224,000
     - measured at the first synthesis, see the README

Throughput
==========

A tile's link and a mesh port each carry one flit per cycle. A load is one flit,
so a tile keeps up one load per cycle. A store is two flits, so a tile storing
alone settles at one store every two cycles, whatever the link width, because
its port carries one flit per cycle anyway.

The tracking table limits the rate when the round trip grows. At one load per
cycle, the number of entries in use is the number of cycles an entry lives. A
load's entry lives for its round trip outside the tile plus about 4 cycles
inside (allocation, the ejection queue and the delivery to the core), and the
ready logic keeps 3 more entries spare (two requests in flight and the held-back
one). So 24 entries keep one load per cycle while the round trip at the tile's
link pins is at most 24 - 8 = 16 cycles, which is the condition the throughput
run uses. This is the requirements' "round trip shorter than the tracking
depth" counted at the entry.

The block moves two flits per cycle each way (2 x 128 bits / 943 ps =
271.5 Gb/s). On the way out each port has four tiles, and each sends one flit
per cycle when any of its tiles has one. On the way in each port delivers one
flit per cycle to the tile link registers, which take two flits for one tile in
one cycle, and each tile link drains one per cycle. So the block keeps two flits
per cycle each way while the mesh returns its credits at once and the responses
are spread over the tiles.

Review of the port map change
=============================

The first architecture chose a flit's mesh port from a hash of its address, with
one buffer per tile at the corner. The second review showed that this misses
the throughput target. With eight buffer heads each bound for a random port,
the number ``k`` of heads bound for port 0 moves as a random walk. In a cycle in
which both ports send, one head of each kind is replaced by a new random one,
so ``k`` steps down by one, stays or steps up by one with probabilities 1/4, 1/2
and 1/4. The stationary distribution puts 1/16 on ``k`` = 0 and 1/16 on ``k`` = 8,
and in those cycles only one port sends. The block then moves
2 x 7/8 + 1 x 1/8 = 1.875 flits per cycle, or 254.5 Gb/s against the 271
required.

We replaced the hash with a per-tile port map register (PORT_MAP, four tiles to
each port at reset). Every flit of a tile uses one port, so a thread's load
after its store to the same address still follows it on the same path, and
each port always has four tiles to draw from. The change went through the same
review as the first architecture, together with the other four cases of the
second review (the hold register, the kept turn at a starving store, the reset
group and the handler's answers), and "Amethyst-NI design review" lists all of
them.
