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
       outstanding load tags in issue order, and the threads whose oldest load
       has its data take turns at the core, round-robin from the thread after
       the one served last.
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

The core response data register has no reset. With one, synthesis folded the
reset into the selects of the 32-way load-data multiplexer, and in run
``tile_place_6`` those paths made 64 of the 99 failing endpoints (worst slack
-53.5 ps). The core reads the data only with ``core_rsp_valid`` high, and the
register still gives 0 on every response that is not load data.
``core_rsp_valid``, ``core_rsp_tid``, ``core_rsp_op`` and ``core_rsp_status``
keep their reset, so no control output of the tile is unknown after reset.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - what it does
   * - corner buffers
     - A 4-flit buffer per tile at the end of its ``inj_`` link. It keeps the
       100 bits of a request flit that vary and the paired mark, and the
       mesh port puts back the
       28 that are constant (class, ``dst_tile``, ``status`` and the reserved
       field).
   * - injection crossbar
     - Two port arbiters. Each picks one request per cycle, round-robin among
       the tiles that the port map gives it (four at reset), and passes the
       handler's responses in their own class.
   * - ejection side
     - A 6-flit buffer per class per mesh port, and a two-entry link register
       per tile that both ports can write in one cycle. The link register
       keeps the 74 bits that the tile reads (``tag``, ``msg``, ``status`` and
       ``payload``) and drives the other ``ej_flit`` bits to 0.
   * - synchronization handler
     - The 32-entry lock table in flops. Answers every request that reaches
       the block.
   * - configuration
     - AXI4-Lite registers on ``cfg_clk``, the clock divider, the error counters
       and ``cfg_phase``.
   * - reset register
     - Registers ``rst_n`` once. Its output is the reset of every flop of the
       top and the tiles that has one.

The corner buffers and link registers first held whole flits. In run
``top_place_8`` that left 31,012 placed cells of the top's own, close to its
ceiling of 32,000, and 1,760 of its flops held bits that never change or that
the tile never reads. Keeping only the bits in use took synthesis from 22,865
to 17,332 cells (run ``top_place_9``), and the top bench gave the same results
before and after.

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

Ejection queue
--------------

A response goes into the ejection queue only while the head is held, and the
head is held only by an acquire result for a thread whose previous acquire
result is still waiting for the core port. Every other response is used in the
cycle it reaches the head: acknowledgments update the counters and free their
entries, and load data is written into its tracking entry, where it waits for
the core. A release completion that takes the core port as load data arrives,
or a run of load data while the port is busy, therefore leaves the queue empty.

An acquire result can wait because the core port serves release completions
first and then acquire results from the lowest thread up. A thread meets its
own earlier result only when its second acquire was taken in the cycle after
the first, waited in the hold register, and was sent as soon as the first
result came back. For example, thread 7 acquires two locks back to back while
threads 0 to 6 each acquire a lock and release it. The handlers answer in
request order, and from the cycle after thread 7's first result, release
completions and the lower threads' results keep the core port busy for 12
cycles. At the tile's ports the second result can reach the head six cycles
after the first. It then waits eight cycles, and the load data behind it fills
all eight entries. The tile testbench plays this case
(``tests/cases/tile_ejection_full.case``) and fails unless the queue reaches 8.

The wait is bounded. While the head waits nothing behind it is used, so only
results already waiting and releases whose counts are already zero can keep the
port busy. There is at most one of each for every other thread, so the head
waits at most 15 cycles. This bound is reasoned from the port's order, not
simulated. The queue never overflows, because the top sends a tile only as many
flits as it holds credits, one per entry. In the block the second acquire also
crosses the corner buffer, the mesh port and the router, so it comes back later
and the wait is shorter: with a handler that answers in the cycle the request
leaves the block, the same traffic put five flits in the queue, and one fewer
for each cycle of router and handler latency. The top testbench has no cover
on the queue, which its ports cannot see.

Pipelines
=========

Core request
------------

The request inputs go straight into the input register at the tile edge, so
nothing is decided in the cycle that a request is presented. Cycle ``n`` ends at
edge ``n + 1``.

At edge 2 the request is decoded. A load or store takes its entry, bumps its
counter and is written into the injection queue as one or two flits. An acquire
or release goes to the sync slot, and a request of a thread whose sync slot or
hold register is busy goes to the hold register. The thread's ready bit can fall
here. When the queue is empty and a credit is held, the first flit skips the
queue and is written straight into the ``inj_`` output register. On an idle tile
a request taken at edge 1 then moves as follows:

.. list-table::
   :header-rows: 1
   :widths: 8 26 33 33

   * - edge
     - load
     - store
     - acquire, or release with both counts zero
   * - 1
     - input register
     - input register
     - input register
   * - 2
     - ``inj_`` output register
     - head in the ``inj_`` output register, marked paired, and tail in the
       queue
     - sync slot
   * - 3
     - corner buffer
     - head in the corner buffer, tail in the ``inj_`` output register
     - ``inj_`` output register, sent from the sync slot
   * - 4
     - ``mesh_inj`` output register
     - head in the ``mesh_inj`` output register, tail in the corner buffer
     - corner buffer
   * - 5
     -
     - tail in the ``mesh_inj`` output register
     - ``mesh_inj`` output register

The store's head leaves the corner in the cycle after it arrives, because it
is paired (interface, Tile links). A flit that finds the queue busy waits there
and reaches the ``inj_`` output register from the head of the queue once a
credit is held.

Because the ready bit can only fall at edge 2, one more request of the same
thread can be taken at edge 2, and the hold register exists for it. The ready
logic also counts the request in the input register and one more that may be
taken, so that a request it lets in always finds its entry and queue slots. One
entry and one queue slot are held back for the sync slots, so that a release
grant never waits for room behind ordinary traffic.

An acquire's wait
-----------------

An acquire leaves through the sync port, in a cycle in which the main port may
issue a load or store too. It is therefore sent only while three entries and
four queue slots are free, or four and six while a ready bit is out: one entry
and one slot for the acquire, one entry and two slots for a request of the
main port, and the pair held back for a grant. A ready bit asks for less, so
without more the other threads' loads would take each entry as it is freed,
and the table would settle one entry short of the acquire.

The ready logic counts an acquire from the cycle in which it is due (in its
sync slot, with its thread's earlier releases acknowledged), whether or not its
room is free yet. It counts one entry and one slot however many acquires are
due, and they leave one at a time, each counted until it is sent.
From then on a load or store is taken only while it leaves the acquire's entry
and slot free as well, so the table and the queue stop filling, and the
acquire is sent as soon as the requests taken before it have freed its room.

The wait is bounded by those requests' round trips, not by the other threads
pausing. It is measured from the cycle the acquire is due, since an acquire
behind its own thread's release waits first for that release's
acknowledgment, as the ordering rules require. An acquire taken at edge ``t``
reaches its slot at ``t + 1``, and two loads taken at ``t + 1`` and ``t + 2``
were let in before it was counted. From ``t + 3``, or from the edge after it
falls due, the ready bits count it. While they are high, the acquire is sent in
that cycle or the next unless a grant takes the cycle. While they are low, no
request is taken and entries and slots only come back, and the acquire's own
room is there no later than the room that raises the ready bits. Each entry
that it waits for comes back one round trip ``L`` after its request left,
plus about 4 cycles inside the tile and a few in the queue, which gives the
bound of ``L + 16`` cycles that the interface states. The bound is reasoned
and simulated, not proved. With threads 1 to 7 loading at one request per cycle,
the tile bench (``+test=acquire_wait``, 32 acquires a run) measured at most 25
cycles of wait with homes answering 45 cycles after a load leaves (seeds 1 to
12), at most 10 with 32 cycles, and 34 with a corner that reads one slot every
five cycles, which makes the link the bound. In 36 random runs of the review,
with all eight threads mixing loads, stores and lock pairs and homes answering
in 4 to 80 cycles, the longest wait from the due cycle was 30 cycles with ``L``
at 70 (design review, Release 1.6 review).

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
against 915 ps available. After placement (run ``tile_place_7``) it is not the
tile's worst path, which runs from the table's thread field through the load
pick into the core response data register. No increment can hit a thread with
a parked release in the same cycle, because that thread's later requests wait
in its hold register.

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

``cfg_clk`` is made from ``clk`` by the divider's integrated clock gate
(``u_clock_divider/u_cfg_clock_gate``), whose enable is high in every other
cycle, so it is synchronous with ``clk`` and timed with it as one domain. The
constraints declare it as a generated clock on the output pin of that gate,
with edges 1, 2 and 5 of ``clk``. It rises with a ``clk`` rising edge, falls at
the next ``clk`` falling edge and rises again two ``clk`` periods later, which
gives 1,886 ps with a high phase of 471.5 ps (duty 25%). We declare it on the
gate's output because that pin's only timing arc comes from the gate's clock
pin, so the latency of ``cfg_clk`` follows the clock path and never runs
through the enable register. It has the same uncertainty as ``clk`` (28 ps
setup, 8 ps hold). In shift it is not declared, because ``scan_en`` holds the
gate open and the ``cfg_clk`` registers shift on ``clk``. Outside the block the
AXI4-Lite master aligns to ``cfg_clk`` with ``cfg_phase``. Capture is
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
wrapper. They gate the storage of the queues, the corner buffers, the link
registers, the tracking table and the lock table in their write-enable groups,
and make the divided clock. The tile has 64 of them. The test enable of every
gate is ``scan_en``, so shift reaches the ``cfg_clk`` flops on ``clk``. While the
reset is in force every enable is forced on, or the gated tables would keep
their power-up contents.

The tile's clock pin is on its north edge with the link pins. Inside the tile
the skew limit is 80 ps. The top's tree starts at ``clk`` on the west edge of the
corner. As placed, the clock pin of tile 4 is about 540 um of Manhattan distance
from the root, so the top's tree has to delay the near tiles and the corner to
match it. The limit across the hierarchy is 100 ps, and we aim at 80 ps so that
the limit keeps a margin.

A tile's registers arrive at its clock pin's arrival plus its insertion delay.
The tile's timing views give that delay as a minimum and a maximum clock-tree
path (201 and 232 ps at the slow corner for a sharp edge, 108 and 124 ps at the
fast corner), and we take their mean as the arrival of the tile's average
register. The tree builder balances the top's registers against these delays,
with its own skew bounded at 30 ps. It works on estimated wires, and once the
tree is routed some tiles come out 20 to 35 ps ahead of the top's registers at
the slow corner. The ECO stage of the top raises them on the extracted wires,
by the rule of "Clock balance across the hierarchy" below.

The top's clock nets are routed on M4 to M7. On M2 and M3, the estimate after
global routing put about 50 ps more on the trunks to the corner's gated
registers than the routed tree has, and the hold repair at that stage then
buffered paths that had 60 to 180 ps of hold slack. From M4 up the estimate
stays within about 20 ps of the routed tree. From M5 up it is closer still, but
every leaf then climbs to M5 and the top's own registers spread over 85 ps.

Hold is repaired by the flow after the tree and after global routing, and again
by the ECO stage on the flow's extraction of the routed level. Each stage
keeps a margin above the 8 ps uncertainty, and we derive both margins from how
far the later analyses read hold below the stage that repairs it, measured at
FF on the layouts of release run ``release_3`` and on the later top of run
``top2`` in "amethyst_ni: hold buffers and clock trees". At SS every analysis
has more than 20 ps of hold, so FF sets the margins. A later analysis that
reads hold higher gives no credit.

The top's ECO stage runs again on its own finished layout until a pass finds
nothing to repair, at most five passes. A pass repairs on estimated wires around
what it changes, and the clock buffers it adds move the arrivals of nearby
paths, so its result can miss the 5 ps setup margin once extracted. In release
1.6 the first pass left -3.0 ps and the third +8.0 ps.

=====================================================  ========  ========
hold slack at FF, ps                                   tile      top
=====================================================  ========  ========
flow, aiming at 10 after global routing                10.0      10.0
routed, flow's extraction, before the ECO stage        6.8       10.1
after the ECO stage, flow's extraction                 12.2      14.5
sign-off, its own extraction                           10.1      14.3
flat timing, flow's extraction                         12.4      14.5
flat timing, sign-off's extraction                     10.6      14.3
``top2``, ``scan_in[9]`` to its first flop, flow                 11.0
``top2``, the same path at sign-off in ``shift``                 0.8
ECO margin: 12.2 - 10.1 (tile), 11.0 - 0.8 (top)       2.1       10.2
flow margin: 2.1 + 10.0 - 6.8 (tile), 14.5 - 14.3      5.3       0.2
=====================================================  ========  ========

So the ECO stage (``ECO_HOLD_MARGIN``) repairs hold below 2.1 ps in the tile
and below 10.2 ps in the top on the flow's extraction, which covers sign-off's
extraction, and flat timing reads the same paths no lower than each level
alone. In the top the largest difference lies on a scan input, whose
reference is the mean clock arrival, and sign-off reads it lowest in
``shift``. The flow (``HOLD_SLACK_MARGIN``) adds to the internal paths'
difference what routing took from the estimate after global routing, 3.2 ps
in the tile and nothing in the top. In the top we leave the port difference to
the ECO stage, because the flow's margin applies to every register, and 10 ps
more there would buffer every path within 10 ps of the uncertainty, where the
ECO stage buffers only those that the routed wires leave short. The figures
rest on two layouts of the top and one of the tile.

Hold repair after the tree may use the kit's delay cells (HB1xp67 to HB4xp67),
which both corners' libraries characterize. The ECO stage repairs hold with
buffers only and then repairs slew to 30% below the limit, because delay cells
on the top's long link wires broke the slew limit at SS (424 ps against 320)
while the stage's own session counted no violation.

Clock balance across the hierarchy
----------------------------------

Skew across the hierarchy is the spread of the rising ``clk`` arrival over
every register and latch clock pin of the block, tiles included, at SS on the
extracted wires of both levels (``make skew``). In release 1.2 it is 96.9 ps
(run ``release_6``), against 77.8 ps in release 1.0:

=======================================  ==================  ==============
sinks, release 1.2 at SS                 arrival (ps)        sinks
=======================================  ==================  ==============
tile clock pins                          446.3 to 480.3      8
tile registers (pin plus the tile tree)  663.6 to 717.8      8 x 6,217
top registers, mean 693.3                655.7 to 737.4      7,496
lockup latches, earliest                 642.6               16
``cfg_clk`` registers                    664.1 to 687.2      in the above
=======================================  ==================  ==============

The earliest pin is a lockup latch (``scan_lockup_13``) and the latest a corner
buffer entry behind its clock gate (``g_injection[2].u_buffer``). The tiles lie
inside the top's own spread, so the top's tree sets the figure. The tree
builder balances on estimated wires, and the routed tree put the lockup latches
13 ps ahead of the top's earliest register and the gated entries up to 45 ps
behind the mean.

Each pin's early and late arrival lie 19 to 27 ps apart in these analyses, and
the figure takes the early arrival at the earliest pin and the late one at
the latest, so it reads the spread of the groups' mean arrivals plus 9 to
14 ps at each end ("amethyst_ni: clock balance across the hierarchy").

Release 1.3 builds the top's tree in two steps and aims at 80 ps at SS,
against the target of 85 ps and the limit of 100 ps:

1. The tree builder balances the top's registers against each tile's clock pin
   plus the tile's insertion delay, which it reads from the tile's slow timing
   view (the minimum and maximum clock-tree path). Its skew stays bounded at
   30 ps and its leaf clusters at 12 registers within 25 um, as in release 1.2.
2. The ECO stage (``flow/amethyst_ni/tile_clocks.tcl``), on the extracted
   wires of the routed top at SS, measures every sink group: each tile by its
   pin plus the view's shortest clock-tree path for its earliest registers,
   each lockup latch, and each leaf net of the top's tree by the mean of its
   registers. The reference is the latest group's mean at the first
   measurement, and it stays fixed, so that raised groups cannot pull it up.
   Every group whose earliest registers lie more than 52 ps before it gets a
   BUFx2 ahead of its clock pins, about 23 ps at SS and 12 ps at FF. For a tile
   the BUFx2 goes ahead of the buffer that already drives its pin, since a
   weak cell right at the pin slows the edge that the view's delay reads. The
   stage measures again, up to three rounds.

The window is 52 ps, not 80 ps, for the 9 to 14 ps at each end above. Only
early groups are raised and the late tail of the gated entries stays, so the
earliest sink then sits about 52 ps plus those ends below the latest one.

A lockup latch is launched into by a top register and launches into its tile's
first flop. Hold into the latches at FF was 23.3 to 43.7 ps in release 1.2,
and hold out of them half a shift period, so only the paths into the latches
limit a later latch clock (design review, R13-7). A latch gets a BUFx2 in
every round in which it is still early, up to three, and keeps them only where
hold at its ``D`` stays above the ECO margin of 10.2 ps at both corners in the
stage's session. Otherwise all of its buffers are taken out again.

A raised tile costs hold at its core inputs, about 12 ps at FF a buffer, and
its outgoing paths lose the raise at SS (R13-8). The port budgets count from
the register nearest the mean clock arrival, and the raised groups move that
mean, so after the clock buffers the stage counts every port delay again from
the register that is now nearest it, as sign-off will. Its hold and setup
repair then see the ports as sign-off does. On release 1.2's top this stage
read 78.3 ps at SS and 51.9 ps at FF, with setup +29.2 ps and hold +13.7 ps at
sign-off and 940 hold buffers added (trial ``t6``).

Floorplan
=========

Tile
----

The tile's outline is sized in the floorplan from the synthesized netlist.
Every plain flop is counted at the area of its scan twin, because the scan swap
comes right after the floorplan, and the tap cells are counted too. The core is
square, its height a whole number of 0.27 um rows and its width an even number
of 0.054 um sites. For the RTL of run ``tile_place_7``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - synthesized cells
     - 16,459
   * - flops, all swapped to scan flops
     - 6,217
   * - clock gates
     - 64
   * - cell area with the scan flops
     - 3,360.4 um2
   * - tap cells
     - 41.4 um2
   * - utilization at the floorplan
     - 58%
   * - core
     - 76.68 x 76.68 um (284 rows, 1,420 sites)
   * - die, with a 1.08 um margin
     - 78.84 x 78.84 um
   * - placed instances, 997 taps included
     - 19,114
   * - utilization after placement
     - 60.1%

(3,360.4 + 41.4) um2 / 0.58 is 5,865 um2, a side of 76.58 um, which the grid
rounds up to 76.68 um. Placement adds port buffers and repair buffers, about two
points of utilization. The first plan of 26,000 cells at 0.12 um2 would have
given 74 by 74 um. The RTL has fewer but larger cells, 0.177 um2 on average
after synthesis, and most of its area is in flops. The outline joins the limits
at RTL freeze.

The core pins are on the tile's west edge on M4, the responses at its south
end and the requests above them. The link, configuration, scan, reset and clock
pins are on its north edge on M5, which we call the NoC edge. ``clk`` and
``rst_n`` sit in its middle, the ``inj_`` link, the configuration inputs and the
scan inputs to the west of them, and the ``ej_`` link and the scan outputs to the
east. The tile routes on M1 to M6.

Block outline
-------------

The block is an L with the notch at the northeast for the L2 bank. The corner
block at the southwest holds the crossbar, the handler, the registers and the
clock root. The south leg holds tiles 0 to 4 in a row, tile 0 next to the
corner, and the west leg holds tiles 5 to 7 stacked above the corner, tile 5
next to it. The floorplan script derives the legs from the tile's abstract, so
the outline follows the tile. The sizes below are those of the placement of
run ``top_place_10``.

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
     - 78.84 x 78.84
     - the tile's floorplan
   * - west leg width
     - 97.146
     - 8 margin + 78.84 tile + 10 off the notch, rounded up to a site, plus
       the 0.27 notch margin
   * - south leg height
     - 127.17
     - 8 margin + 78.84 tile + 40 corridor, rounded up to a row, plus 0.27
   * - corner
     - 97.146 x 127.17
     - as wide as the west leg, as tall as the south leg
   * - tile step
     - 90.288 along the south leg, 90.192 up the west leg
     - tile and a channel of 11.448 um (south) or 11.352 um (west)
   * - bounding box
     - 552.42 x 401.76
     - last tile of each leg and a 4 um edge margin
   * - notch
     - 455.274 x 274.59
     - 
   * - block area
     - 96,927 um2
     - bounding box less notch

The 8 um margin between the tiles and the block's south and west edges carries
the core wires from the pins to the tiles' west edges. The west leg's tiles
stand 10 um off the notch. A trial global route with them 4 um off it had 2,567
gcell edges over capacity, 2,010 of them in the strip beside the notch, because
M7 over the tiles below cannot carry every link of tiles 6 and 7. At 10 um it
had 90 (run record "amethyst_ni floorplan: room for the west leg's links").

The placed block is at 56.2% utilization over the L, tiles included, and at
10.0% outside the tiles. The top's own cells and taps take 4,740 um2, and most
of the corner goes to the wiring of eight links and two mesh ports that meet
there. The widest channel between tiles is 11.448 um.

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
need about 40 um. As placed, the corridor is 40.2 um tall, between the tiles'
north edges at 86.952 um and the notch. The corridor is routing area for the
links and their repeaters, not a channel between tiles. The trial global route
of run ``top_place_10`` ends with 80 gcell edges over capacity by 80 tracks in
all, every one of them with free tracks nearby. Routed (run ``top_route_1``), the
block has no edge short of tracks once M4 to M7 keep 10% in reserve.

Over the west leg the links of tiles 6 and 7 run on M7 across the tiles below
them. Over tile 5 that is about 600 wires, and the top's M7 power straps must
leave their tracks free. What M7 cannot take runs in the 10 um strip between
the tiles and the notch.

A channel between tiles carries one tile's core wires, 206 of them (126 request
inputs, 8 ready bits and 72 response outputs), on the vertical layers M3, M5 and
M7. At the same 38 usable tracks per um, the 11.448 um channel gives about 435
tracks, which leaves room for repeaters, tap cells and straps.

Spare cells
===========

Both levels carry groups of unused cells, so that a later functional change
can be made in metal only: the base layers stay, the spare cells' inputs are
cut from their tie and wired to the logic, and only the wiring is redone. Each
group has the cells that such changes usually need. A change that needs more
than one group takes cells from the groups nearest to it.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - cell
     - count
     - used for
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a flop, tied off until a change uses it
   * - ``AND2x2_ASAP7_75t_R``
     - 1
     - a two-input AND, or the synchronous reset in front of the spare flop
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 1 each
     - two-input logic
   * - ``AO21x1_ASAP7_75t_R``, ``OA21x2_ASAP7_75t_R``
     - 1 each
     - three-input AND-OR and OR-AND, or with the NOR2 a 2:1 select
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - inversion, or a select's complement
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - a buffer for a long or heavy net
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - the tie of every input of the group
   * - total
     - 10
     - 4.0 um of row, 1.08 um2

The design's resets are synchronous and the kit has no scan flop with an
asynchronous reset, so a flop with reset is the spare flop behind the group's
AND2 (``D = d & rst_n``), which is how synthesis builds every resetting
register of the RTL. The group needs no other flop.

Every input of a group is tied low by the group's own ``TIELOx1``, the spare
flop's ``D``, ``CLK``, ``SE`` and ``SI`` included, and every output is left
unloaded. The spare flops therefore stand outside the scan chains, and the
stitch passes them by. They hold no function, so scan has nothing to test in
them, and a flop on the tree is not free: in the first trial of release 1.3
the 25 clocked spare flops of the tile took its tree from 564 to 675 buffers
(0.27 mW at the virus, against a tile of 2.91 mW), and at the top the 120
spread ones added about 200 clock buffers and, through their scan links across
the margins, about 3,900 hold buffers. Full scan holds for every flop of the
design's own logic.

A metal-only change that uses a spare flop takes ``CLK`` to the nearest leaf
net of the clock tree and ``D`` to its logic, and may put the flop into a chain
by cutting one link near it (the neighbour's ``QN`` to the spare's ``SI``, the
spare's ``QN`` to the next ``SI``, ``SE`` on ``scan_en``), all in metal.

Groups are numbered from 0. The cells are ``spare_<group>_<kind>`` with the
kinds ``flop``, ``tie``, ``inv0``, ``inv1``, ``and2``, ``nand2``, ``nor2``,
``ao21``, ``oa21`` and ``buf``, and the tie's net is ``spare_<group>_low``. No
cell has the name of a net, because the netlist reader of sign-off stops on
such a pair.

One group makes one flop with reset and enable: the NOR2 of the enable and
``QN`` for the hold term, the AO21 for the select, the AND2 for the reset and
an inverter for a true output. The reset must be brought to the group. In
release 1.2's tile the true-polarity reset nets reach the eastern and middle
columns of the grid within 15 um and 30 um, but the western columns only
within 20 to 61 um, so a change there takes the reset through the group's
BUFx4. An inverted reset net serves through the NOR2. At the top the
crossbar, the corner buffers, the link registers and the handler each lie
within 10 um of a reset net.

Placement
---------

The spare hook (``flow/spares.tcl``) runs at the start of placement, after
the floorplan, the taps, the grid and the pins, and at the top after the tiles.
It places each group, fixed, on two abutted row segments of about 2 um at the
nearest free sites to its planned centre, then placement puts the logic around
them. The gates and the tie are ``dont_touch``, so no repair sizes or removes
them. The flop is not, because the tree builder must connect its clock pin,
and its fixed place keeps it where the hook put it. The tree builder never
sees it, because its clock pin is tied. The flow bars every
``SDF*`` master from repair, so no repair can resize it either, and ``make
spares`` reads every spare's master in the final layout. A group that the hook
can put only more than 1.8 um from its planned centre stops the flow.

The tile has 25 groups on a regular grid of 5 by 5 over its core, one group in
the middle of each 15.336 um square. The top has groups over every row outside
the tiles: the corner block, the bus corridor, the margins along the block's
south and west edges, the strip beside the notch and the channels between
tiles. Their centres come from a cover of the top's rows at the floorplan
(``scripts/spare_sites.py``), which puts every row site within 21.5 um
(Manhattan) of a centre on a raster of 0.5 um. The hook then moves a centre by
up to 1.5 um to free sites, and a group reaches about 1.2 um from its centre to
its farthest cell, so any cell in a row is within 25 um of all ten cells of a
group. Rows shorter than 3 um, which only the 2 um strip between tile 4 and the
block's east edge has, cannot take a group and get a placement blockage
instead, so no logic stands there. On the rows of release 1.2's floorplan and
of release 1.3's the cover takes 120 groups.

============================  =============  =============
figure, run ``release_7``     tile           top
============================  =============  =============
groups                        25             120
spare cells                   250            1,200
placed cells with the spares  21,048         43,709
spare share                   1.19%          2.75%
worst logic cell to a group   16.2 um        23.1 um
============================  =============  =============

The share must lie between 1% and 3% of each level's placed cells, counted as
``make cells`` counts them (taps included, fill, decap and the tiles aside),
and every
placed cell of the level's own logic (taps, fill and decap aside, and the tiles
at the top) must be within 25 um (Manhattan, from the cell's centre to each
cell of the group) of a complete group. ``make spares`` measures both on the
routed DEF of each level, and also that every input of every spare cell is on
its group's tie net or on a logic net, never floating, and that the gates'
outputs are unloaded.

Utilization of the tile
-----------------------

The hook places the spares after the floorplan, so the outline script adds
the 25 groups' area to the synthesized cells itself, before its one-point
check. The 25 groups add 27.0 um2 to the core of 5,879.8 um2, 0.46 points.
Release 1.3's RTL synthesizes to 16,265 cells per tile, which fill the frozen
core to 57.4% with the scan flops and taps, and to 57.9% with the spares,
within one point of the planned 58%. The outline and the ``die_area_um2``
goal stay. Release 1.2's tile placed at 60%, so about 60.5% is expected after
placement.

Checks on the spares
--------------------

* Structure: the gates' outputs are unloaded and their inputs tied, which the
  structure check reads as unused logic, not as a constant output or an unread
  input of the design's ports.
* Equivalence and RTL: the spares have no counterpart in the synthesized
  netlist or in the RTL. No spare drives anything, so the proofs see extra
  cells and an extra register that no output depends on, and no ``[[allow]]``
  entry is needed.
* LVS and DRC: the spares are ordinary cells of the netlist, the DEF and the
  GDS.
* Power: every spare leaks only, because every input is tied.
* Timing: the spare flops' pins are unclocked and their data pins
  unconstrained. The tile's placement gate accepts exactly those pins.
* Scan: the chains are the design's flops alone, as ``make tile-scan`` and
  ``make top-scan`` shift them.

ECO 2
=====

Release 1.4 changes two behaviours after the tape-out of release 1.3, in metal
only, on release 1.3's routed layouts (interface, Tile errors and
Synchronization handler):

* Tile: a store acknowledgment that matches its entry with status error
  completes the store as before and also pulses ``cfg_error`` for one cycle,
  so TILE_ERRORS counts it.
* Top: an acquire in the lock region by the lock's owner (node, tile and
  thread, compared as for a release) is answered error and counted in
  LOCK_ERRORS, and the lock table keeps its entry.

``rtl/``, ``tb/`` and ``tests/`` stay as release 1.3 has them. The RTL change
is ``eco/rtl.patch``, and ``eco/tests.patch`` changes the expectations of the
locked benches, cases and models that the new behaviour contradicts. ``make
eco-sources`` applies both to a copy under ``build/eco/src``, which the ECO
configurations (``signoff/ni_tile_eco2.toml``, ``signoff/amethyst_ni_eco2.toml``)
read. The edit is made on the routed databases that ``make`` builds from
``rtl/`` and holds to release_7's checksums (``make release-1.3-layouts``).

The RTL
-------

In the depacketizer the register of ``cfg_error`` takes

``(head_valid & head_free & !head_match) | (head_fire & head_store & head_status == 2)``

where ``head_store`` is ``!head_load & !head_acquire & !(|head_release_done)``.
A matched head that is neither a load, nor an acquire, nor a release is a
store, and release acknowledgments are left out because the handler counts
their errors. Both terms are decided in the head stage, where exactly one
response stands in a cycle, so a dropped response and a store error never
share a pulse.

In the handler the acquire branch answers ``!held ? ok : owner_match ? error
: fail``. ``owner_match`` is the release's own comparison, and LOCK_ERRORS
already counts every error answer, so nothing else changes.

The tile's cone
---------------

Synthesis built ``cfg_error``'s register input as one AND4 (``_25963_``) of
the reset, ``head_free``, ``head_valid`` and ``head_match``'s inverted output.
Every register of this library has only an inverted output, so the nets that
the change needs are the QN nets of the head registers. The edit moves
``_25963_``'s D pin from ``!head_match`` to ``!head_match | store_error``, an
AND-OR tree of twelve inputs built from eleven spare cells:

===========================  ==================================  ========
input                        net in release 1.3's netlist        layers
===========================  ==================================  ========
``!head_release_done[0:7]``  ``_05900_`` to ``_05907_`` (QN)     M1 to M4
``!head_load``               ``_06007_`` (QN)                    M1 to M5
``!head_acquire``            ``_06009_`` (QN)                    M1 to M4
``!head_status[1]``          ``_00100_`` (QN)                    M1 to M5
``head_status[0]``           ``_08018_``, output of ``_17925_``  M1 to M4
``!head_match``              ``_06008_`` (QN)                    M1 to M3
===========================  ==================================  ========

``head_status[0]``'s own QN net runs on M5, so its inverter's output is taken
instead. No input that the change needs was swept by synthesis: the head
registers are kept by name, and the equivalence check reads them.

==================  =====  ======================================  ==================
cell                group  function                                to its inputs (um)
==================  =====  ======================================  ==================
``spare_18_oa21``   18     ``!rd0 & !rd1``, A2 stays tied          6.8, 6.3
``spare_18_ao21``   18     ``!rd2 & !rd3``, B stays tied           5.4, 6.6
``spare_18_nand2``  18     NAND of the two                         1.0, 0.6
``spare_23_and2``   23     ``!rd4 & !rd5``                         11.6, 11.8
``spare_23_oa21``   23     ``!rd6 & !rd7``, A2 stays tied          13.2, 15.0
``spare_23_nand2``  23     NAND of the two                         0.3, 1.0
``spare_18_nor2``   18     no release done, NOR of both NANDs      0.3, 15.7
``spare_18_and2``   18     ``!head_load & !head_acquire``          8.1, 6.5
``spare_13_nor2``   13     ``head_status == 2``                    3.9, 10.7
``spare_13_and2``   13     store with status 2                     15.4, 0.6
``spare_23_ao21``   23     ``no_release & store_status | !match``  15.7, 31.8, 8.9
==================  =====  ======================================  ==================

The distances are Manhattan, from each cell's centre to the centre of the
driver of each input, as the edit stage prints them (``make tile-eco2``). Groups 18 and 23 stand in the fourth of the five columns (x = 54 um), at
y = 54.8 and 70.2 um beside the head registers, and group 13 at y = 39.4 um
beside ``head_status[1]``.

The top's cone
--------------

The handler's status decode was built around one NOR3 (``remap10794``,
net ``net10652``) that gives ``msg == release & in region & held & owner
match``. The term ``!msg[0]`` enters it only as input D of the OR4
``_25814_``. Tying that input low turns the NOR3 into ``(acquire or release)
& in region & held & owner match``. An AND2 with ``msg[0]`` gives the old
release test back to its one load (``remap10795``). An AO21 with both A inputs
on the new term gives ``msg[0] | term``, which replaces ``msg[0]`` at the two
gates that decode the answer's status: the OA21 ``_26007_`` of the error bit,
which LOCK_ERRORS also counts, and the OR3 ``_25791_`` of the fail bit. For an
acquire by the owner the error bit rises and the fail bit falls, and every
other request sees ``msg[0]`` as before.

=================  =====  ======================================  ==================
cell               group  function                                to its inputs (um)
=================  =====  ======================================  ==================
``spare_26_and2``  26     old release test for ``remap10795``     5.0, 6.8
``spare_26_ao21``  26     ``msg[0] | owner term`` for the decode  4.1, 4.1, 5.9
=================  =====  ======================================  ==================

``_25814_``'s D pin goes to ``spare_26_low``, the group's tie net. The
stage register's ``msg[0]`` and its inverter (``_25790_``) are kept by name.

Nets cut and dead logic
-----------------------

===============================================  =============================  =============================================
level, net                                       pin that leaves it             what stays on the net
===============================================  =============================  =============================================
tile ``_06008_``                                 ``_25963_/D``                  ``head_match``'s other loads and the new AO21
tile ``spare_13_low``, ``_18_low``, ``_23_low``  the used spares' inputs        the groups' unused inputs
top ``_05967_``                                  ``_25814_/D``                  ``_25790_``, ``_27496_`` and a scan input
top ``net10652``                                 ``remap10795/A``               the two new spares
top ``_16155_``                                  ``_26007_/A1``, ``_25791_/C``  six queue entries and the spares
top ``spare_26_low``                             the used spares' inputs        ``_25814_/D`` and the unused inputs
===============================================  =============================  =============================================

No cell loses its last load, so no logic is left dead. The spare flops of
the used groups stay tied.

New nets
--------

Lengths are those of the routed ECO layouts. The slack is the worst through
the net, at SS for setup and at FF for hold, with the final report's
extraction (``make eco2-nets`` on the trial layouts of the plan, which the
stages rebuild exactly).

==================================  ===========  ==============  =============
net                                 length (um)  setup (ps, SS)  hold (ps, FF)
==================================  ===========  ==============  =============
tile ``eco2_error_term``            9.4          387.3           57.3
tile ``eco2_store_status``          33.8         387.3           112.1
tile ``eco2_no_release``            16.0         476.8           98.6
tile ``eco2_no_load_acquire``       15.6         434.5           112.1
tile ``eco2_release_busy_4567``     16.8         476.8           115.2
tile, six short nets                0.1 to 1.3   387.3 to 524.5  98.6 to 118.0
top ``eco2_status_select``          4.4          172.7           115.2
top ``eco2_release_owner``          5.2          65.0            126.9
==================================  ===========  ==============  =============

The tile's new paths run from head registers to ``cfg_error`` within one
cycle and keep more than 380 ps of setup. At the top the release test gains
one AND2 on its way to the lock entries, and keeps 65 ps.

The edit
--------

The ECO RTL is synthesized again as the equivalence reference (``make
eco-synth``), and ``files.synth`` of each ECO configuration names it, so the
equiv and rtl checks prove the edited layouts against ECO 2, register by
register. The edit is a script on the routed database of each level
(``flow/eco2/ni_tile.tcl``, ``flow/eco2/amethyst_ni.tcl``, with the commands
in ``flow/eco2/edit.tcl``). It runs as a stage of a flow variant named
``eco2`` on a copy of release 1.3's final database (``make tile-eco2``,
``make top-eco2``):

1. Each cell that the plan names is checked against its master and its
   connections, and each spare against its tie, before any pin moves.
2. The spare cells lose ``dont_touch`` for the edit and get it back after it.
   Pins are disconnected and connected, within one session of incremental
   global routing.
3. Nets that lost a pin lose their wires, except where the net keeps wires
   above M4. Such a net keeps all its wires, and the router mends the old
   branch, which now ends on another net's pin, where it stands (at the top,
   ``_05967_``).
4. Every touched net whose wires stay within M2 to M4 is held to M2 to M4 for
   the route. A net with wires above M4 cannot be held without the router
   taking those wires up, so it is routed free (``_06007_`` and ``_00100_`` in
   the tile).
5. The detailed router routes what has no wires and mends what it must,
   antenna faults by metal alone. No cell is added, moved or resized, and the
   fill stays, because no spare moves.
6. The flow's final report and GDS stage runs in the variant, and the tile's
   views are written again (the LEF is unchanged, the Liberty new).

``[frozen]`` keeps ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
``ports`` at both levels, and holds the layers M5 to M9 and V4 to V8 at the
top and M6 to M9 and V5 to V8 in the tile, where the edit needs one VIA45 (see
Masks). ``make mask-diff`` compares every mask of each level with release
1.3's GDS and fails on any layer outside M1 to M4 and V1 to V3, and in the
tile on more than one changed V4 shape.

Masks
-----

At the top the edit stays within M1 to M4, V1 to V3. In the tile the new
input of ``spare_18_and2`` takes ``!head_load`` from a net that runs down a
column on M5 directly above group 18, and the router drops one VIA45 from that
wire. The M5 landing of that via lies inside the existing M5 wire, so the M5
mask is unchanged and only V4 gains one cut (``make mask-diff``). M1 changes
at neither level. We tried three ways to keep the via out:

1. Every touched net held to M2 to M4: the three nets that had M5 wires were
   routed again below M4, which took their M5 wires and vias away.
2. Those nets left free and the gates placed as above, and ``head_status[0]``
   taken from its inverter's net, which is routed below M4: only
   ``_06007_`` gains the via. Kept.
3. The AND2 moved to group 19, east of the column, with global-routing
   capacity on M5 and M6 cut there: the router went up to M6 from the column
   instead and down through M5 at group 19, one via more on each.

``!head_load`` exists only on nets with M5 wires (its register's QN net, its
two inverters' outputs and one AND2's output), and the M5 use around the head
registers leaves no room to block that layer locally. The tile therefore
re-spins M2 to M4 and V1 to V4, and the top's own layout M2 to M4 and V1 to
V3. The block, which holds eight tile copies, re-spins M2 to M4 and V1 to V4.
The miss of the aim stands in ``signoff/pending``.

The held-back entry
-------------------

Release 1.3 left open whether a load can take the tracking entry that the
ready bits keep back for a release grant. It can, from reset, as the directed
tile test and a bounded search of 60 steps show (record "ni_tile: a load in
the held-back entry 31"). ``resource_ok``, which sets the next cycle's ready
bits, does not count a release grant of its own cycle, so after a grant takes
the held-back entry while ready bits are out, one more request is taken at the
next edge and takes the last free entry. This breaks the interface's row for
a release grant at an otherwise full table, and a release that falls due just
then is granted a cycle late. No data or ordering rule is broken.

Two fixes were weighed. The exact one adds ``|grant`` to both sums of
``resource_ok`` (a 7-bit and a 4-bit compare) and is proved by a 1-induction.
Its compare cannot be built from a few spare gates. A coarser one holds every
ready bit low for one cycle after each grant (``core_req_ready`` takes
``resource_ok & !(|replay_wanted) & !(|grant)``), which one AO21 of group 17
builds: ``|grant`` is ``_07678_`` (on M1 to M3, at 716 ps at SS in release
1.3), ORed into the B input of the AOI21 ``_17670_`` that gives the ready
flops their common term, 7.3 um from the group. Both fixes make the locked
tile bench's ``entries`` run (seed 7) fail its own completeness check, "a
release never took some entries" (entry 5), because the table no longer fills
as far in that run. The bench's stimulus cannot change within ECO 2, and a
weaker check is not allowed, so the fix is left for the next all-layer
release, with the exact form and the bench's stimulus changed together. The
held-back entry tests stay in as a listed miss (``make entry31``).

Spares after the edit
---------------------

Groups 13, 18 and 23 of the tile and group 26 of the top are no longer
complete. ``make spares`` names every used cell, finds the other groups
complete and measures the reach of those left. In the tile every logic cell
stays within 23.7 um of a complete group (22 groups). At the top 476 logic
cells around the handler are more than 25 um from a complete group (119
groups), the worst 33.5 um (``u_sync_handler.g_queue[0].count[0]``, group 3).
Group 26 still has its flop, tie, two inverters, NAND2, NOR2, OA21 and BUFx4,
so a later change in the handler has those at hand and complete groups 3 and 25
farther away.

Scan, power and IR
------------------

No flop is used, so the chains are release 1.3's and ``make tile-eco2-scan``
and ``make top-scan`` shift them on the ECO netlists. The new cells sit on
functional data paths into ``cfg_error``'s register and the handler's status
registers, which take ``SI`` in shift, so the new nets are not on a shift path.
Twelve touched tile nets are scan links all the same, because a register's QN
net also feeds the next register's ``SI``: those of ``head_release_done[0:7]``,
``head_load``, ``head_acquire``, ``head_match`` and ``head_status[1]``.
``_06008_`` (``head_match``) is routed again whole. At the top ``_05967_``
(``stage[17]`` to ``mesh_flit[127]``'s ``SI``) loses the branch to ``_25814_``.
The chain order is unchanged, and the hold of these links in shift at FF is
sign-off's slack check. In capture the new cells can be tested like other
logic, with two exceptions: a stuck-at-1 on one of ``spare_26_ao21``'s two A
pins alone cannot be seen, because both are on one net, and the inputs that
stay tied (``spare_18_oa21/A2``, ``spare_23_oa21/A2``, ``spare_18_ao21/B``,
``_25814_/D``) cannot be tested for stuck-at-0. The thirteen used spares
switch with the head registers and the handler's stage, a few uW. Run
``release_8`` measured the block at 39.73 mW at the virus (release 1.3:
39.724 mW) and the tile at 2.9528 mW (2.9522 mW), and the combined IR map at
1.11% VDD and 1.01% VSS, as release 1.3. The top's
worst IR spots of release_7 (VDD at (63.0, 99.1) um, VSS at (56.4, 74.5) um)
lie more than 20 um from group 26.

Release 1.5: the held-back entry
================================

Cause
-----

The ready bits keep one tracking entry and one injection queue slot back for a
release grant (interface, Handshake). ``resource_ok`` in
``ni_tile_request_port.sv`` decides the ready bits of the next cycle. Up to
release 1.4 it counted the request in the input register, a request that a
ready bit may let in at the current edge, an acquire sent in this cycle and the
entries freed in this cycle, but not a release grant of this cycle. After a
grant took the held-back entry while ready bits were out, the bits written at
that edge could stay high, one more load or store was taken and issued into the
last free entry, and a release that fell due then was granted a cycle late.
This breaks the interface's row "A release grant when the tracking table or
injection queue is otherwise full" ("New requests are not taken until an entry
and a slot are held back again"). No data or ordering rule was broken (record
"ni_tile: a load in the held-back entry 31").

The chosen form
---------------

``resource_ok`` counts a grant of the same cycle in both of its sums, as the
proved form of release 1.4's record. With the waiting acquire of release 1.6
(`An acquire's wait`_) the sums read::

  resource_ok = free_entries + freed_entries
                  >= 2 + main_valid + any_ready + |acquire_send + |grant
             && free_slots
                  >= 3 + main_slots + 2*any_ready + |acquire_send + |grant

A grant now lowers the ready bits of the next cycle exactly when, after it and
the requests already counted, fewer than two entries or three slots would be
free (one for a request that the ready bits may let in, one held back). Before
the fix these were the cycles in which the old sums sat exactly on their
bounds; in every other cycle the ready bits are as before, so a grant costs no
request slot unless the table or the queue is that close to full. A form that holds every ready bit low after each
grant (the one-AO21 metal fix weighed in ECO 2) would cost a request slot per
grant and is not used.

Cone and timing path
--------------------

The change adds one input, ``|grant``, to the two adders and compares of
``resource_ok``, whose output goes through the AND with ``!(|replay_wanted)``
to the D pins of the eight ``core_req_ready`` flops. ``grant`` is
``grant_allowed & first(eligible)`` in ``ni_tile_thread_counters.sv``:
``eligible`` comes from the thread counters and this cycle's acknowledgments
(``load_done``, ``store_done``, from the depacketizer's head registers), and
``grant_allowed`` from ``free_entries``, ``free_slots``, ``main_valid`` and
``any_ready``. The longest new path therefore runs from the depacketizer's head
registers or the input register through ``main_valid``, ``grant_allowed`` and
``|grant`` into the compare and on to the ready flops, all inside the tile and
within one ``clk`` cycle. Capture is launch-on-capture at speed, so the same
path is a capture-mode path at 943 ps too, which sign-off's slack check times
in every mode. The release's target is the setup slack of the worst path
through this cone at SS, which the release record names with its slack
(``make ready-path``). No port, clock or memory changes, and no path leaves
the tile.

Proofs and tests
----------------

* ``make entry31-proof``: a 1-induction on ``rtl/`` with the tile's ten
  invariant lemmas and two lemmas on the ready bits, all asserted in the same
  run, shows that no load, store or acquire takes the entry held back for a
  grant.
* ``make entry31-search``: a bounded search from reset after a scripted fill
  of the table, to depth 60, finds no violation on ``rtl/``. The record states
  the depth that each search reached and its solver.
* ``make entry31-bench-bad`` and ``make entry31-proof-bad``: copies without the
  fix (release 1.4's request port), with ready bits that keep no entry back,
  and with an acquire sent without its free-entry test each fail the bench run
  that aims at them and the search, and none passes the induction.
* The induction and the search cover entries. The slot term is covered by
  simulation only: ``make grant-cases`` keeps the injection queue as the
  bound, and release 1.4's request port and a copy without the slot term fail
  it (design review, Release 1.5 review).
* ``tests/ni_tile_entry31_tb.sv`` runs in the tile's sign-off configuration
  (edge seeds 1, 2 and 5, acquire seeds 3 and 4), so bench, coverage and
  mutants count it; every run checks each load word in entry 31.
* The locked tile bench's ``entries`` run filled the table only as far as the
  old rule allowed, and its completeness check ("a release never took some
  entries") failed with the fix. Its stimulus changes; every check statement
  and every other test's stimulus stay as at release 1.4 (design review,
  "Release 1.5 review").

What the core sees
------------------

The handshake and the resource rule of the interface are unchanged, and the
tile now meets the row for a grant at an otherwise full table. After a cycle
with a release grant, a thread's ready bit is low in the next cycle if, after
the grant and the requests that the rule counts, fewer than two entries or
three slots would be free. At most one request per cycle is still taken. The
fix lowers the ready bits only in such cycles, so it changes the rate only
where the table or the queue is that close to full after the cycle's own
requests. The registered free counts can be much higher there: the slot sum
counts a store in the input register and a possible store at the edge (two
slots each) before the grant, and the injection queue holds eight slots. The
tile bench's random runs lost 22 and 38 waits to the fix, none of them with
more than two entries and two slots left after the counted requests, but
with up to 22 entries and 8 slots registered in the waiting cycle (record
"ni_tile: request rate before and after the release 1.5 fix"). The rates that
the interface guarantees, for loads or stores alone, do not change.

RTL freeze
==========

The RTL of both levels is frozen from commit fe5b227 on. Any later change to
``rtl/`` needs a reason from a sign-off report, a review finding or a failing
test, and the run table or the design review names it. So far there are these:

==========  ===============================================================
commit      change and reason
==========  ===============================================================
ba4239e     The depacketizer pulses ``cfg_error`` once for a dropped
            response, when its head moves on, not in every cycle that it
            stalls there. Found by the top bench's ejection-burst test,
            which read TILE_ERRORS one too high.
a6446b3     Tile payload registers load only with their valid, most behind
            clock gates (Idle registers). Release 1.0's power report showed
            registers that load while idle, and the logic behind them, as
            most of the block's power.
d5f310a     The same at the top: ejection arrival registers, buffer entry
            gates and link register gates.
723ad28     The tracking table's gated owner fields and list tails are
            registers of their own generate blocks, because sign-off's RTL
            reading took the arrays for a memory with many clocks.
ECO 1       Release 1.2, the block's first change after sign-off. The
            tracking table's 32 ``next_tag`` fields clear in reset. The power
            review's payload check found them unknown after reset in every
            tile, because they kept the plain enable of PR-7. The change is a
            functional ECO on release 1.1's routed tile (design review, ECO
            review): ``rtl/`` stayed as release 1.1 had it, and make applied
            the patch to a copy.
f271896     Release 1.3 folds ECO 1 into ``rtl/`` (the release 1.2 patch as
            it applies), and the release 1.2 benches into ``tb/``. Both
            levels are built again from ``rtl/``.
ECO 2       Release 1.4. A store acknowledgment with error pulses
            ``cfg_error``, and an acquire by the lock's owner is answered
            error, both asked for after release 1.3's tape-out. A
            metal-only change on release 1.3's layouts (ECO 2): ``rtl/``
            stays as release 1.3 has it, and make applies the patch to a
            copy.
94a3a69     Release 1.5 folds ECO 2 into ``rtl/``, ``tb/``, ``tests/``,
            ``model/`` and ``formal/`` (the release 1.4 patches as they
            apply).
954f584     Release 1.5. The ready bits count a release grant of the same
            cycle (Release 1.5: the held-back entry). Found by release
            1.4's directed test and bounded search of the held-back entry.
54d7b25     Release 1.6. The ready bits count an acquire that is due (An
            acquire's wait), and the tile marks a store head paired so
            that the corner reads it out without waiting for its tail
            (Throughput). Found at the block's ports: an acquire starved
            by other threads' loads, and 0.4 stores per cycle.
==========  ===============================================================

Synthesis of the RTL after that change gives 16,691 cells per tile (16,459
before it) and 17,336 of the top's own. The tile's floorplan keeps the frozen
outline below, which the new netlist fills to 58.0%. Release 1.3's RTL gives
16,265 cells per tile, which fill it to 57.4%, and to 57.9% with the spare
cells. Release 1.6's RTL gives 16,408 cells per tile (run ``release_10``).

The outlines below are those of the routed layouts, in um, with the origin at
the block's southwest corner. They join the limits with the freeze.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - outline
     - corners (x, y)
     - area (um2)
   * - tile ``ni_tile``
     - (0, 0), (78.84, 0), (78.84, 78.84), (0, 78.84)
     - 6,215.75
   * - block ``amethyst_ni``, an L
     - (0, 0), (552.42, 0), (552.42, 127.17), (97.146, 127.17),
       (97.146, 401.76), (0, 401.76)
     - 96,926.57

The notch at the northeast is 455.274 by 274.59 um. The tiles stand at these
origins (lower-left corner of the placed copy):

=========  ==================  ===========
instance   origin (x, y)       orientation
=========  ==================  ===========
u_tile0    (108.384, 8.112)    R0
u_tile1    (198.672, 8.112)    R0
u_tile2    (288.960, 8.112)    R0
u_tile3    (379.248, 8.112)    R0
u_tile4    (469.536, 8.112)    R0
u_tile5    (8.064, 138.528)    MX
u_tile6    (8.064, 228.720)    MX
u_tile7    (8.064, 318.912)    MX
=========  ==================  ===========

Power
=====

Bumps
-----

Bumps sit on a 50 um grid over the outline only, VDD and VSS in a checkerboard.
The centres are at 12 um plus a multiple of 50 um from the block origin, and a
bump is placed only where its 20 um pad lies wholly inside the outline. Each
leg must hold at least two columns or rows, and the floorplan script grows a
leg by up to 2 um where that gains one. Neither leg needs it at the present
sizes. The 97.146 um west leg holds columns at 12 and 62 um, and the 127.17 um
south leg rows at 12, 62 and 112 um. The floorplan of run ``top_place_10``
places 43 bumps, 22 VDD and 21 VSS: three rows of 11 over the south leg and the
corner, and five rows of 2 over the west leg above the corner.

The inner corner of the L is where the virus current gathers and the notch
thins the array. The bump at (112, 162) is lost because its pad would lie in
the notch, so the straps and vias there are sized first.

Grid
----

The tile has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. The
top adds M7 straps over everything and M8 and M9 for power only, 1.6 um straps
at a 10 um pitch for each net. Each bump feeds the M9 straps under its pad, and
those points are the sources for the IR analysis. Under the pads of the three
western pad columns (x = 12, 62 and 112 um), which serve the corner block, the
west leg and the inner corner beside the lost bump, a 0.5 um M9 strap of each
net fills each gap, so that each of those bumps feeds four straps of its net.
This gives 64 VDD and 60 VSS feed points in all. Hot spots are cleared with
added straps and vias, and timing is closed again after every grid change. The
run records ``amethyst_ni_ir_pad_straps`` and ``amethyst_ni_ir_clock_spacing``
give the fix that was kept and the clock-buffer spacing that was tried and
dropped.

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
ports inject a flit every cycle, and loads the stored words back, so that 1.78
response flits return every cycle (see "Heaviest load" below). The top
testbench makes it in under 50,000 cycles. The tile testbench's virus run
gives the tile its share of the block's traffic, with injection credits at one
flit in four cycles (two per cycle over eight tiles) and one acknowledgment in
eight cycles, one for each store sent. Every tile placement at the top is
counted with that run's power.

Idle registers
--------------

A register that only carries a payload loads when its valid says so and holds
while idle. Most of them sit behind one of the design's clock gates, with
``scan_en`` on its test enable and reset on its enable, so that shift and
capture clock every flop and no payload leaves reset unknown. Release 1.0
loaded these every cycle, and its power report showed them as the largest
share of the block's power at every workload (record
``amethyst_ni_power_breakdown``). The changes and their review are in
"Amethyst-NI design review", Power review.

The tracking entries' next tags stay on a plain enable, because their link
condition comes too late for a gate (PR-7). In release 1.1 they had no reset
and stayed unknown until an entry was first linked. Release 1.2 clears them in
reset (ECO 1), so that every register in this table leaves reset known. Their
readers are qualified by ``has_next`` either way.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - register
     - loads when
     - holds while idle
   * - tile request input payload
     - ``core_req_valid``
     - the last request presented
   * - tile depacketizer link register payload
     - ``ej_valid``
     - the last response flit
   * - tile depacketizer head fields (the tracking table's write data)
     - a response enters the head
     - the last response
   * - tile packetizer output register (``inj_flit``)
     - a flit leaves
     - the last flit sent, ``src_tile`` and ``src_node`` from the
       configuration
   * - tile ``core_rsp_data``
     - a response goes out, or one did in the cycle before
     - 0
   * - tile tracking entry thread and opcode
     - the entry is free
     - the owner's
   * - tile list tails, load append register
     - a load is appended
     - the last load's
   * - tile tracking entry next tag
     - the entry's load is linked to a later one
     - the later load's tag, 0 after reset (ECO 1)
   * - top ejection arrival register
     - ``mesh_ej<p>_valid``
     - the last flit from the router
   * - top class buffers, corner buffers
     - a write is hinted at the write slot
     - what was last written
   * - top link register output and spare
     - an offer with a credit
     - the last response
   * - top injection output register (``mesh_inj<p>_flit``)
     - a flit is sent
     - the last flit sent

A gate's enable is latched while ``clk`` is low, and the gate's clock pin sits
about two tree levels above its flops, so an enable must arrive about 170 ps
before a flop's data would at the slow corner. Enables are therefore built from
registers and early inputs. The issue ports' entry picks and the link
register's ``take`` are too late, which is why the tracking entries' owner
fields are clocked while the entry is free and the buffers use a write hint.

Heaviest load
-------------

The virus has to be the heaviest load of the block, so we measure it against
every top bench workload that moves data. Each test runs on the routed netlists
of both levels, in a window where its own generator keeps every tile busy, or
for the directed ``locks`` and ``latency`` in their busiest stretch without a
reset. One flat session per workload then gives the power of the block at the
typical corner, with the parasitics of both levels and the activity of the
window on every net. ``make workload-power`` does all of it and fails unless the
virus draws the most. The ``reset_cdc`` test is left out, because it resets the
block every few dozen cycles and moves single loads in between.

A virus of stores alone drew 53.6 mW, less than six of these workloads and
7.9 mW less than the busiest window of ``credits``. A store sends two flits and
gets a one-flit acknowledgment, so the ejection ports carried only one flit a
cycle, and stores never write the tracking table's load words or the core
response data. The virus therefore also loads. In every tile thread 0 keeps
stores with alternating data queued into two words, one pattern in each, and
threads 1 to 7 load those words by turns. The addresses of the two words are
complements, and each word holds the complement of its address. Both mesh ports
still inject a flit every cycle, and 1.78 flits a cycle come back, 0.22 store
acknowledgments and 1.56 load data. The requirement of an acknowledgment every
cycle is met only if load data count as acknowledgments.

Note that the testbench drives random values on idle core request inputs and
idle ejection flits. Up to release 1.0 the input registers of the block took
them every cycle, and even ``latency``, with 0.06 flits a cycle, drew 58.6 mW.
From release 1.1 on they load only with a valid (Idle registers), and
``latency`` must draw at most 60% of the virus's power, with the virus still
the heaviest. ``make workload-power`` fails otherwise.

The activity simulations run the routed netlists with the kit's cell models,
whose time scale of 1 ns / 10 ps would also apply to the testbenches and round
the clock's half period to 470 ps. The simulator's time scale is therefore set
to 1 ns / 100 fs for every file, so that the clock runs at exactly 943 ps, and
the workload table fails unless every activity file ends within 1 ps of the
last sampled falling edge of a 943 ps clock (run ``workloads_943``).

The table comes from run ``release_5`` (written by ``make workload-power`` at
943 ps). Traffic is in flits per cycle summed over both mesh ports, and toggle
rates are toggles per bit and cycle on the block's ports over the window.
Release 1.0's table, at 940 ps, is in the run record ``amethyst_ni_workloads``
(virus 65.3 mW, ``latency`` 57.0 mW). Note that the tile copies draw 4.12 to
4.13 mW each in this virus (``make ir-map`` of ``release_5``), more than the
2.91 mW of the tile testbench's own virus that sign-off counts for each copy,
so the flat figure lies above sign-off's 38.6 mW.

.. list-table::
   :header-rows: 1

   * - workload
     - window (cycles)
     - injected per cycle
     - ejected per cycle
     - inj flit toggles
     - ej flit toggles
     - req data toggles
     - rsp data toggles
     - internal mW
     - switching mW
     - leakage mW
     - total mW
   * - ``virus``
     - 4000 from 946 ns
     - 2.00
     - 1.78
     - 0.331
     - 0.438
     - 0.500
     - 0.195
     - 28.68
     - 18.89
     - 0.09
     - 47.66
   * - ``throughput``
     - 1600 from 189 ns
     - 2.00
     - 2.00
     - 0.187
     - 0.240
     - 0.499
     - 0.236
     - 25.18
     - 15.86
     - 0.09
     - 41.13
   * - ``random``
     - 2600 from 189 ns
     - 1.91
     - 1.47
     - 0.279
     - 0.373
     - 0.305
     - 0.063
     - 22.76
     - 13.26
     - 0.09
     - 36.11
   * - ``credits``
     - 300 from 5960 ns
     - 2.00
     - 1.97
     - 0.184
     - 0.309
     - 0.498
     - 0.197
     - 25.16
     - 16.07
     - 0.09
     - 41.32
   * - ``reset``
     - 160 from 1622 ns
     - 2.00
     - 2.00
     - 0.179
     - 0.283
     - 0.231
     - 0.246
     - 27.65
     - 16.96
     - 0.09
     - 44.70
   * - ``ordering``
     - 180 from 1641 ns
     - 2.00
     - 1.51
     - 0.278
     - 0.350
     - 0.495
     - 0.062
     - 22.06
     - 13.14
     - 0.09
     - 35.29
   * - ``registers``
     - 110 from 1622 ns
     - 2.00
     - 1.43
     - 0.274
     - 0.354
     - 0.488
     - 0.064
     - 21.68
     - 12.81
     - 0.09
     - 34.58
   * - ``locks``
     - 80 from 179 ns
     - 0.61
     - 0.61
     - 0.010
     - 0.393
     - 0.486
     - 0.000
     - 16.08
     - 6.78
     - 0.10
     - 22.96
   * - ``latency``
     - 640 from 38 ns
     - 0.06
     - 0.05
     - 0.006
     - 0.498
     - 0.498
     - 0.000
     - 15.80
     - 6.50
     - 0.10
     - 22.40


Port budgets
============

Block
-----

The budgets are input and output delays outside the block. What is left of
the period, less the 28 ps setup uncertainty, is the block's side.

===============  ===========  ================  ===========  ========================
ports            clock        outside           block side   reason
===============  ===========  ================  ===========  ========================
core             ``clk``      377 of 943 ps     538 ps       the cores abut
mesh             ``clk``      472 of 943 ps     443 ps       the router is across a
                                                             channel
AXI4-Lite        ``cfg_clk``  850 of 1,886 ps   1,008 ps     divided clock
``rst_n`` and    ``clk``      472 of 943 ps     443 ps       as the mesh ports
``cfg_phase``
scan, in shift   ``clk``      2,500 of          7,472 ps     the tester
                              10,000 ps
===============  ===========  ================  ===========  ========================

In shift the core ports take the tester's 472 ps, driver and load like every
other port that is not scan. The AXI4-Lite budget counts from the mean arrival
of ``cfg_clk`` at its registers, the others from that of ``clk``.

Every budget counts from the mean clock arrival at the block's registers, which
stands for the clock that the cores' and the router's registers see. The top's
tree brings every tile's registers to the mean of the top's own (see "Clocks and
modes"), so the top's own registers stand for all of them, and the reference is
the top register nearest their mean at every corner. Sign-off reads each tile
as a macro and sees only the top's registers, and the constraints take the
reference from its ``at_mean_arrival``. The flat timing across the hierarchy
has every tile register in its netlist, and there the constraints take the
reference among the top's own registers in the same way, so that both analyses
time a path against the same required time. Before the tiles were balanced, the
mean over all 57,000 registers lay 29 ps ahead of the top's own at the slow
corner (578 against 607 ps in release run ``release_2``). The flat run then
counted from the earlier mean and read -21.7 ps on an output path where
sign-off read +15.4 ps.

Tile
----

Every tile port is registered inside the tile edge, except that ``ej_valid``
reaches a clock gate enable and ``inj_credit`` the paired mark's flop through
one gate, so a tile budget is the time that the top needs outside the tile. Where the port leads to a block port
that is the block's own budget plus the top's wire, and where it leads to the
corner it is the corner register and the wire to the farthest tile, because
the tile is hardened once. The figures are in ps at the slow corner and count
from the mean clock arrival at the tile's registers. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 11 8 43

   * - tile ports
     - input
     - output
     - driver
     - load
     - derivation
   * - ``core_*``
     - 457
     - 457
     - BUFx2
     - 5 fF
     - block core budget 377 plus 80 of top wire from the tile's west edge to
       the block edge (about 100 um with one repeater)
   * - ``inj_*``, ``ej_*``
     - 620
     - 620
     - BUFx4
     - 15 fF
     - corner register clock-to-output 60 plus 560 of repeated wire to tile 4,
       about 450 um away
   * - ``cfg_*``
     - 620
     - 620
     - BUFx4
     - 10 fF
     - as the links, from the corner's configuration registers
   * - ``rst_n``
     - 500
     - 
     - BUFx4
     - 
     - the top's one reset register, whose single net can run on wide upper
       metal and so reaches tile 4 about 120 ps ahead of a link
   * - ``scan_*`` in shift
     - 2,800
     - 2,800
     - BUFx4
     - 10 fF
     - block scan budget 2,500 plus 300 across the top
   * - ``scan_*`` in ``func`` and ``capture``
     - 620
     - 620
     - BUFx4
     - 10 fF
     - as the links

The drivers and loads are those of the block's port entries: the core ports
take the core entry, the links the mesh entry and the rest the default. The
tile's constraints hold these figures. Its sign-off configuration holds them
too, except for the scan ports in ``func`` and ``capture``, which fall under its
default entry (457 ps, 5 fF).

With these budgets the tile keeps 943 - 620 - 28 = 295 ps for the
register-to-pin and pin-to-register paths of the links. The reset is the tight
one, because it has no flop at the tile edge: the tile must spread it to its
6,217 flops in the 943 - 500 - 28 = 415 ps that remain. What the top must meet
follows directly. A link from tile 4 must reach its corner register within
620 ps of the tile's clock, less that register's setup, and the reset
register's output must reach every tile within 500 ps. The flat timing across
the hierarchy checks both sides together with the real skew between the tile's
and the top's trees. The ``cfg_`` inputs come from ``cfg_clk`` registers and are
timed on ``clk`` as one domain.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - item
     - size
     - reason
   * - ``TRACK_DEPTH``
     - 32
     - accepted 16 to 32, with a 5-bit tag at any depth, chosen below
   * - thread counters
     - 6 bits
     - up to 32 outstanding per thread
   * - injection queue
     - 8 flits
     - requirements
   * - ejection queue
     - 8 flits
     - requirements, also the top's credits per tile
   * - corner buffer
     - 4 flits
     - the ``inj_`` credit loop is 4 cycles (send, capture at the corner, read
       out with the credit launched, credit captured in the tile), for a
       store's flits too when the tile marks the head paired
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
     - measured
   * - ``ni_tile``
     - 26,000
     - 16,459 synthesized, 19,114 placed with 997 taps (``tile_place_7``)
   * - ``amethyst_ni``, own cells
     - 16,000
     - 17,332 synthesized, 24,970 placed and 10,498 taps (``top_place_10``)
   * - unique
     - 42,000
     - 33,791 synthesized
   * - placed
     - 224,000
     - 8 x 19,114 + 24,970 + 10,498 = 188,380 instances, 169,906 without
       taps (``top_place_10``)

The plan sized the table at 24 entries. The first synthesis of the tile gave
14,710 cells at 24 entries and 15,900 at 32. The requirements accept 16 to 32
and estimate about 26,000 cells per tile, so we took 32, which comes nearest
the estimate and lets the table cover a longer round trip at full rate (see
`Throughput`_). With its full function the tile stays about 37% below the
estimate. We added no logic to reach the estimate and removed none to stay
under it. The top's own cells came out 8% above their estimate after
synthesis. Placement adds the port buffers and the buffers of repair.

The routed block must hold at most 224,000 placed cells, counted in the final
layouts as eight times the tile's cells plus the top's own. Every placed
instance counts, taps, hold buffers and clock buffers included, and fillers and
decaps are left out. ``make cells`` does the count and is part of ``make
signoff``. Release 1.0 had 239,687, mostly hold buffers. Release 1.1 orders the
scan chains by clock leaf after the tree, lets hold repair use the kit's delay
cells and takes its margins from the derivation in `Clocks and modes`_.

Timing at placement
-------------------

Both levels meet setup at placement, with ideal clocks, at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty. The top is
timed against the tile's timing views, which are written from the tile's
placed database.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 14 36

   * - level
     - run
     - worst slack
     - total negative
     - worst path
   * - ``ni_tile``
     - ``tile_place_7``
     - +14.0 ps
     - 0.0 ps
     - table thread field to the core response data register
   * - ``amethyst_ni``
     - ``top_place_10``
     - +124.9 ps
     - 0.0 ps
     - into tile 0's reset pin (``u_tile0/rst_n``)

Hold, the clock trees and routing have not been checked at either level yet.

Throughput
==========

A tile's link and a mesh port each carry one flit per cycle. A load is one flit,
so a tile keeps up one load per cycle. A store is two flits, so a tile storing
alone settles at one store every two cycles, whatever the link width, because
its port carries one flit per cycle anyway.

The corner holds a store head until it knows that the tail will be there for
the port's next slot, and a slot's credit goes back only when the slot is read
out. A head that waited a cycle for its tail would keep both of its slots a
cycle longer than single flits do, and the four credits, sized for a 4-cycle
loop, would then carry four flits in five cycles, 0.4 stores per cycle. The tile
therefore marks a head paired when its tail follows in the next cycle, which is
every head of a steady stream, and the corner reads a paired head out in the
cycle after it arrives (interface, Tile links).

The tracking table limits the rate when the round trip grows. At one load per
cycle, the number of entries in use is the number of cycles an entry lives. A
load's entry lives for its round trip outside the tile plus about 4 cycles
inside (allocation, the ejection queue and the delivery to the core), and the
ready logic keeps 3 more entries spare (two requests in flight and the held-back
one). So 32 entries keep one load per cycle while the round trip at the tile's
link pins is at most 32 - 8 = 24 cycles, which is the condition the throughput
run uses. This is the requirements' "round trip shorter than the tracking
depth" counted at the entry.

The block moves two flits per cycle each way (2 x 128 bits / 943 ps =
271.5 Gb/s). On the way out each port has four tiles, and each sends one flit
per cycle when any of its tiles has one. On the way in each port delivers one
flit per cycle to the tile link registers, which take two flits for one tile in
one cycle, and each tile link drains one per cycle. So the block keeps two flits
per cycle each way while the mesh returns its credits at once and the responses
are spread over the tiles.

The benches measure these figures on the RTL in the runs named below.

.. list-table::
   :header-rows: 1
   :widths: 30 32 14 24

   * - figure
     - run
     - measured
     - required
   * - ``req_per_cycle``
     - tile ``+test=throughput``
     - 1.000
     - 1.0
   * - ``store_req_per_cycle``
     - tile ``+test=throughput``
     - 0.500
     - 0.5
   * - stores per cycle of tiles 5 and 6, each alone on its mesh port
     - ``tests/amethyst_ni_store_rate_tb.sv`` ``+test=stores`` (``make
       store-rate``)
     - 0.5000
     - 0.5
   * - ``inject_flits_per_cycle``
     - top ``+test=throughput``
     - 2.0
     - 2.0 (271 Gb/s)
   * - ``eject_flits_per_cycle``
     - top ``+test=throughput``
     - 2.0
     - 2.0 (271 Gb/s)
   * - ``ack_release_cycles``
     - top ``+test=latency``
     - 6
     - at most 7

In the tile run the loads see a round trip of at most 14 cycles at the tile's
link pins, within the 24 that 32 entries cover. The top run gives its loads an
unloaded round trip of 16 cycles. In the block's store run the homes answer 1 to
14 cycles after a store's tail leaves and the mesh returns credits at once, so
the stores' round trip at the tile, from the edge that takes a store to the
edge that takes its acknowledgment into the tile, reaches the 24 cycles of the
conditions; the bench fails the run if it stays below or goes beyond.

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
each port has four tiles to draw from at reset. The change went through the same
review as the first architecture, together with the other four cases of the
second review (the hold register, the kept turn at a starving store, the reset
group and the handler's answers), and "Amethyst-NI design review" lists all of
them.
