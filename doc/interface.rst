======================
Amethyst-NI interface
======================

Amethyst-NI connects eight cores of one cluster to the two local ports of the
mesh router. Each core has its own tile (``ni_tile``), which takes the core's
loads, stores, acquires and releases, sends them into the mesh as flits and
returns the responses in the order that release consistency asks for. The top
(``amethyst_ni``) holds the eight tiles, the crossbar onto the two mesh ports,
the synchronization handler with its lock table and the AXI4-Lite
configuration registers. This document gives what can be seen at the ports and
registers of both levels, and the outcome wherever two requests can meet on one
address or resource. How the block is built is in "Amethyst-NI specification".

Conventions
===========

Everything runs on the rising edge of ``clk`` (943 ps). A transfer is *taken* at
the edge that ends the cycle in which its handshake condition holds. Widths and
encodings come from ``ni_pkg``. Numbers in this document are for the
``TRACK_DEPTH`` of 32 unless a formula is given. A field described as unused is
sent as 0 and ignored on receipt.

Every output of the tile comes from a flop, and every input of the tile except
``clk``, ``rst_n`` and the scan inputs is captured in a flop inside the tile
edge, with no logic between the pin and the flop. The top's core ports connect
straight to the tile's, and its mesh inputs are captured in flops at the block
edge. ``core_req_valid``, ``ej_valid`` and ``mesh_ej<p>_valid`` also drive the
enable of the clock gate in front of their payload registers, so their budget
must leave that gate's earlier setup (see "Amethyst-NI specification", Idle
registers).

``inj_flit`` and ``mesh_inj<p>_flit`` hold their last flit while their valid
is low, except that the ``src_node`` and ``src_tile`` of ``inj_flit`` follow
the configuration. Other payload outputs are not specified outside their
valid, and receivers must not read a payload without its valid.

Ports
=====

Top level
---------

Each core ``i`` (0 to 7) has the eight core signals below with the prefix
``core<i>_`` and is served by tile ``i``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 6 10 50

   * - signal
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 943 ps
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - reset of the whole block, active low, synchronous
   * - ``core<i>_req_valid``
     - 1
     - in
     - ``clk``
     - request present
   * - ``core<i>_req_ready``
     - 8
     - out
     - ``clk``
     - one bit per thread, from a flop
   * - ``core<i>_req_tid``
     - 3
     - in
     - ``clk``
     - thread
   * - ``core<i>_req_op``
     - 2
     - in
     - ``clk``
     - opcode (load, store, acquire, release)
   * - ``core<i>_req_addr``
     - 48
     - in
     - ``clk``
     - byte address
   * - ``core<i>_req_data``
     - 64
     - in
     - ``clk``
     - store data
   * - ``core<i>_req_be``
     - 8
     - in
     - ``clk``
     - byte enables
   * - ``core<i>_rsp_valid``
     - 1
     - out
     - ``clk``
     - response present for one cycle, no backpressure
   * - ``core<i>_rsp_tid``
     - 3
     - out
     - ``clk``
     - thread of the response
   * - ``core<i>_rsp_op``
     - 2
     - out
     - ``clk``
     - opcode of the request answered
   * - ``core<i>_rsp_status``
     - 2
     - out
     - ``clk``
     - ok, fail or error
   * - ``core<i>_rsp_data``
     - 64
     - out
     - ``clk``
     - load data, 0 for other responses, defined only while
       ``core<i>_rsp_valid`` is high
   * - ``mesh_inj<p>_valid``
     - 1
     - out
     - ``clk``
     - flit to router port ``p`` (0 or 1)
   * - ``mesh_inj<p>_flit``
     - 128
     - out
     - ``clk``
     - the flit (``flit_t``)
   * - ``mesh_inj<p>_credit``
     - 2
     - in
     - ``clk``
     - credit return from the router, bit 0 request class, bit 1 response class
   * - ``mesh_ej<p>_valid``
     - 1
     - in
     - ``clk``
     - flit from router port ``p``
   * - ``mesh_ej<p>_flit``
     - 128
     - in
     - ``clk``
     - the flit
   * - ``mesh_ej<p>_credit``
     - 2
     - out
     - ``clk``
     - credit return to the router, bit 0 request class, bit 1 response class
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - ``cfg_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data (see `Configuration registers`_)
   * - ``cfg_phase``
     - 1
     - out
     - ``clk``
     - high in the ``clk`` cycle that ends on a ``cfg_clk`` rising edge
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - scan enable
   * - ``scan_in``
     - 16
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``clk``
     - scan chain outputs

The AXI4-Lite signals are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. There is no ``awprot`` or ``arprot``.

Tile
----

The tile has the core signals of the top with the prefix ``core_`` and the
following others.

.. list-table::
   :header-rows: 1
   :widths: 26 8 6 60

   * - signal
     - width
     - dir
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - reset from the top's reset register, used without a further flop
   * - ``inj_valid``
     - 1
     - out
     - flit to the tile's buffer at the corner
   * - ``inj_flit``
     - 128
     - out
     - the flit
   * - ``inj_credit``
     - 1
     - in
     - one-cycle pulse, one injection credit back
   * - ``ej_valid``
     - 1
     - in
     - response flit from the corner
   * - ``ej_flit``
     - 128
     - in
     - the flit, of which the tile reads only ``tag``, ``msg``, ``status`` and
       ``payload`` (see `Tile links`_)
   * - ``ej_credit``
     - 1
     - out
     - one-cycle pulse, one ejection queue entry freed
   * - ``cfg_tile``
     - 3
     - in
     - the tile's number, tied to ``i`` by the top
   * - ``cfg_node``
     - 6
     - in
     - NODE register
   * - ``cfg_interleave``
     - 3
     - in
     - INTERLEAVE register
   * - ``cfg_node_map``
     - 48
     - in
     - NODE_MAP1 and NODE_MAP0, slot ``k`` in bits ``[6k+5:6k]``
   * - ``cfg_error``
     - 1
     - out
     - one-cycle pulse for each dropped response and each store acknowledgment
       with status error
   * - ``scan_en``
     - 1
     - in
     - scan enable
   * - ``scan_in``
     - 4
     - in
     - scan chain inputs
   * - ``scan_out``
     - 4
     - out
     - scan chain outputs

The tile does not register ``rst_n`` at its edge. The top registers the block's
reset once and every flop in the top and in the tiles
leaves reset on the same edge (see `Reset`_).

Core requests and responses
===========================

Handshake
---------

A request is taken when ``core_req_valid`` is high and bit ``core_req_tid`` of
``core_req_ready`` is high in the same cycle. The core may present another
thread's request, or none, in a cycle in which its thread's bit is low, and a
request that was not taken may be changed or withdrawn. The tile takes at most
one request per cycle.

``core_req_ready`` is a flop per thread and the request inputs are registered
before any decision is made, so the tile learns of a request one edge after
taking it. A ready bit therefore falls at the earliest at the edge after the one
that took the request that causes the fall. In the cycle between those two
edges the core can have one more request of the same thread taken. The tile
keeps that request in the thread's hold register and issues it once the thread
is free again. The example below shows thread 3 (cycle ``n`` ends at edge
``n+1``).

======  =====================  ============  ===========================================
cycle   request presented      ``ready[3]``  result
======  =====================  ============  ===========================================
0       acquire, thread 3      1             taken at edge 1, to the thread's sync slot
1       load A, thread 3       1             taken at edge 2, to the hold register
2       load B, thread 3       0             not taken
3..     load B, thread 3       0             not taken until the acquire result returns
======  =====================  ============  ===========================================

A thread's ready bit is low while any of the following holds:

* the thread has an acquire or release in its sync slot,
* the thread's hold register is busy,
* the tile is short of tracking entries or injection queue slots (below),
* a held request of any thread is waiting to be issued, which takes the
  tile's issue slot for a cycle,
* the block is in reset, and in the first cycle after it (see `Reset`_).

The resource rule counts the request already in the input register and one
request that may be taken at the current edge as if both were taken. A thread's
bit is high only if, after those, one tracking entry and two injection queue
slots are still free beyond one entry and one slot that are held back for
release grants. While an acquire is due and not yet sent, one more entry and
one more slot are counted, one in all however many acquires are due. An acquire
is due once it is in its thread's sync slot and its thread's earlier releases
are acknowledged. A load, acquire or release needs one entry and one slot, and a store
needs one entry and two slots. We do not give the exact fill level at
which the bits fall, because it depends on what is in flight. The guarantee
that verification can rely on is the rate in `Throughput and latency`_.

Opcodes and responses
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 8 30 50

   * - opcode
     - value
     - request
     - core response
   * - load
     - 0
     - address, byte enables
     - op load, status from the home (ok or error), data from the home
   * - store
     - 1
     - address, byte enables, data
     - none, stores are posted
   * - acquire
     - 2
     - lock address
     - op acquire, status ok (granted), fail (held, the core retries) or error
   * - release
     - 3
     - lock address
     - op release, status ok, given at the release grant

======  =====  ===================================
status  value  meaning
======  =====  ===================================
ok      0      done
fail    1      acquire not granted, lock held
error   2      request outside the rules, counted
======  =====  ===================================

``core_rsp_data`` is 0 for every response except load data. It is defined only
in a cycle with ``core_rsp_valid`` high. Its register has no reset, so in every
other cycle its value is not specified, from the reset to the first response
included, and a testbench must not check it there. Every control output of the
core port (``core_req_ready``, ``core_rsp_valid``, ``core_rsp_tid``,
``core_rsp_op`` and ``core_rsp_status``) is reset and is never unknown.
``core_rsp_tid``, ``core_rsp_op`` and ``core_rsp_status`` are 0 in every cycle
with ``core_rsp_valid`` low.
``core_rsp_tid`` and ``core_rsp_op`` come from the tracking entry. The release
completion is always ok, because it is given at the grant. An error that the
handler finds later in the release (a release by a thread that does not own the
lock) shows only in the LOCK_ERRORS register. A store acknowledgment with status
error completes the store like any other and is not reported to the core. The
tile counts it instead, with a one-cycle ``cfg_error`` pulse (see `Tile
errors`_). A release acknowledgment with status error completes the release as
before and is not counted at the tile, because the handler counted it.

The response port gives one response per cycle and has no backpressure. When
several responses are due in one cycle they go in this order:

1. a release completion,
2. an acquire result,
3. the next load in issue order of a thread, once its data has arrived. When
   several threads have such a load, they take turns: the pick starts at the
   thread after the one whose load went last and wraps around from thread 7 to
   thread 0. A thread therefore waits for at most seven loads of other
   threads.

Load data waits in its tracking entry. An acquire result waits in its
thread's result register, and its entry is free once the result is there.

Ordering
========

Rules of one thread
-------------------

These rules hold for each thread separately. Nothing orders the requests of
different threads, except where the table in `Where requests meet`_ says so.

* A thread's load responses reach the core in the order the loads were taken.
  Load data that arrives early is held in its tracking entry.
* A release waits in the thread's sync slot until the thread's load and store
  counters are both zero. A load counts as complete when its data arrives at the
  tile, whether or not it has reached the core. A store counts as complete when
  its acknowledgment arrives.
* The counter decrement, the zero test and the release grant happen in one
  cycle, and at most one release is granted per tile per cycle. At the grant
  the release completion goes to the core and a release request is written into
  the injection queue. That request takes a tracking entry and counts as a
  store of the thread until its acknowledgment arrives.
* An acquire is sent only after the thread's earlier releases have been
  acknowledged. It does not wait for earlier loads and stores.
* After an acquire is taken, no later request of the thread is sent until the
  acquire result has arrived. The request in the hold register is then sent
  whatever the result was, so a core that must not touch protected data after a
  failed acquire waits for the result before it issues.
* After a release is taken, no later request of the thread is sent before the
  release grant.
* Two back-to-back releases of one thread go to the sync slot and the hold
  register. The second is granted only after the first one's acknowledgment,
  because the first counts as a store.
* Loads and stores of one thread with no acquire or release between them leave
  in the order taken, all on the tile's mesh port.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two threads (of one tile or of two tiles) access one address
     - The order is free. The home serves them in the order they arrive.
   * - A thread loads an address that it stored to earlier
     - The load returns the stored data. Every flit of a tile leaves on one
       mesh port, the store's tail before the load, and the mesh and the homes
       keep the order of flits from one source port to one home.
   * - Two tiles (or two threads) acquire one free lock in one cycle
     - Exactly one gets ok and the other gets fail. Which one wins is free.
       The handler takes one request per cycle, round-robin between the two
       ports' request buffers, and in arrival order within a port.
   * - A thread acquires a lock that it already holds
     - error, counted in LOCK_ERRORS, and the thread keeps the lock. The owner
       is compared as for a release (node, tile and thread), so another thread
       of the same tile, or the same thread number on another tile or node,
       gets fail. Release 1.3 and earlier answer fail here.
   * - A thread acquires a lock that it holds while its own release of that
       lock waits in the handler's other request buffer
     - A tile of this design never sends it, because an acquire waits for the
       acknowledgments of the thread's earlier releases, but a requester on the
       mesh can. The handler's round-robin order decides. Taken before the
       release, the acquire gets error and the release then frees the lock.
       Taken after it, the acquire gets ok. Both outcomes are allowed.
   * - A release completion and a load response are due in one cycle
     - The release completion goes first, the load in a later cycle. Nothing
       is dropped.
   * - An acquire result and a load response are due in one cycle
     - The acquire result goes first.
   * - Releases of two threads reach zero count in one cycle
     - One is granted, the other in a later cycle. The order is free.
   * - A release grant when the tracking table or injection queue is otherwise
       full
     - The grant takes the entry and the slot that are held back. New requests
       are not taken until an entry and a slot are held back again. A second
       grant that finds no entry or slot waits, with its release still parked.
   * - A release grant and an acquire send are due in one cycle
     - The grant goes first. The acquire is sent in a later cycle without a
       grant. An acquire is sent only while two entries and three slots beyond
       its own are free (more while a ready bit is out), so it never takes the
       held-back pair. While it waits for that room the resource rule counts
       it, so other threads' loads and stores are taken only while they leave
       it room. It leaves on ``inj_`` at most L + 16 cycles after it is due,
       that is after the later of the edge that takes it and the edge that
       takes on ``ej_`` the response it waited for (the acknowledgment of its
       thread's last earlier release, or its thread's earlier acquire
       result). L is the longest time, among the requests taken before it,
       from a request's flit on ``inj_`` to its response on ``ej_``. The bound
       holds while the top reads the tile's corner slots out as they arrive,
       as it does for a tile alone on its mesh port.
   * - Both mesh ports deliver a response for one tile in one cycle
     - Both are taken, in the tile's two-entry link register at the corner.
       The order in which they reach the tile is free. When the register has
       room for only one of two offered responses, the port that was passed
       over goes first the next time both offer, so the ports take turns.
   * - Requests of several tiles on one mesh port in one cycle
     - One per cycle, round-robin among the tiles mapped to the port. A store's
       head and tail leave in consecutive request slots of the port. A handler
       response may go between them.
   * - A store head whose port has fewer than two request credits
     - The port keeps its round-robin turn at that head and sends no other
       request until it has two credits. Responses may still pass.
   * - A request flit and a handler response on one port in one cycle
     - They are in different classes with their own credits. One goes first,
       and the order is free.
   * - A clearing write to an error counter and a new error in the same
       ``cfg_clk`` cycle
     - The error may be counted before the clear (and lost) or after it. The
       order is free.

Messages
========

Flit format
-----------

Bit fields of ``ni_pkg::flit_t``, most significant first:

==========  ==========  =====  ====================================================
field       bits        width  contents
==========  ==========  =====  ====================================================
cls         127         1      class, 0 request, 1 response
kind        126:125     2      0 single, 1 head, 2 tail
dst_node    124:119     6      destination node
dst_unit    118:117     2      0 home, 1 sync (handler), 2 tile
dst_tile    116:114     3      destination tile, responses only
src_node    113:108     6      source node
src_tile    107:105     3      source tile
tag         104:100     5      tracking entry of the request
thread      99:97       3      thread of the request
msg         96:94       3      message type
status      93:92       2      ok, fail, error (responses)
reserved    91:72       20     0, but bit 72 marks a paired store head on ``inj_``
be          71:64       8      byte enables (requests), 0 in the handler's responses
payload     63:0        64     address in [47:0], store data, or load data
==========  ==========  =====  ====================================================

Message types
-------------

==================  =====  ========  ==============  ========  =================================
msg                 value  class     kind            dst_unit  payload
==================  =====  ========  ==============  ========  =================================
MSG_LOAD            0      request   single          home      address
MSG_STORE           1      request   head, tail      home      head: address, tail: data
MSG_ACQUIRE         2      request   single          sync      address
MSG_RELEASE         3      request   single          sync      address
MSG_LOAD_DATA       4      response  single          tile      load data
MSG_STORE_ACK       5      response  single          tile      0
MSG_ACQUIRE_RESULT  6      response  single          tile      0
MSG_RELEASE_ACK     7      response  single          tile      0
==================  =====  ========  ==============  ========  =================================

The expected response to request type ``m`` is type ``m + 4``. A request carries
``src_node`` = NODE, ``src_tile`` = the tile, ``tag`` = its tracking entry,
``thread`` = the core's thread, ``be`` = the core's byte enables, ``status`` 0
and ``dst_tile`` 0. The address goes in ``payload[47:0]`` with ``payload[63:48]``
at 0. A store's tail repeats the head's header, ``be`` included, with kind
tail and carries the data. The tile writes both flits of a store into its injection queue in one
cycle.

A response sets ``dst_node`` to the request's ``src_node``, ``dst_unit`` to tile,
``dst_tile`` to the request's ``src_tile``, and copies ``tag`` and ``thread``.
Every response is one flit. The handler sends its responses with ``src_node`` =
NODE and ``src_tile`` 0.

Home mapping
------------

Loads and stores go to the home node of their address, and acquires and
releases go to the handler of the lock's home node, found by the same mapping.
The slot is three address bits chosen by INTERLEAVE, and the node map turns the
slot into a node::

    slot = addr[8 + INTERLEAVE : 6 + INTERLEAVE]
    node = node_map[6 * slot + 5 : 6 * slot]

For example, with INTERLEAVE 2 and the reset node map, address ``0x0000_1234_0500``
has slot ``addr[10:8]`` = 5 and goes to node 5. A 256-byte lock region lies in
one slot when INTERLEAVE is 2 or more. With a smaller INTERLEAVE its words fall
in several slots, and the node map must send all of them to the node whose
handler holds the region.

Port map
--------

Bit ``i`` of the PORT_MAP register selects the mesh port (0 or 1) of every flit of
tile ``i``. The reset value 0xAA puts the even tiles on port 0 and the odd tiles on
port 1, four tiles to each port. Any value is allowed. The port map replaces an
address hash so that each tile has one path into the mesh, which keeps its
requests to one home in order.

Tile links
==========

The tile sends on ``inj_`` and receives on ``ej_``, one flit per cycle each way.

==========  =======================  ======================  =========================================
link        credits after reset      credit return           rule
==========  =======================  ======================  =========================================
``inj_``    4 at the tile            ``inj_credit`` pulse    the tile sends a flit only with a credit
``ej_``     8 per tile at the top    ``ej_credit`` pulse     the top sends a flit only with a credit
==========  =======================  ======================  =========================================

The 4 injection credits are the slots of the tile's buffer at the corner
(``LINK_BUFFER_DEPTH``). The top reads a slot out to a mesh port and returns its
credit in the next cycle. The tile counts a credit pulse from the cycle after
it, and a flit that it sends appears on ``inj_`` a cycle later, so a pulse in
cycle n allows a flit on ``inj_`` from cycle n + 2. A store's tail leaves in the
port's next request slot after its head, so the top reads a store head out only
once it knows that the tail is there by then: the tail is in the buffer, or the
head is paired. A store head on ``inj_`` in cycle n is paired (``reserved[0]``
= 1 on ``inj_flit``) exactly when, with the pulses up to cycle n - 1 counted, a
credit is left after the head, and its tail then appears on ``inj_`` in cycle
n + 1. A paired head can leave in the cycle after it arrives, as a single flit
can, so a tile that stores alone still sends one flit per cycle. ``reserved[0]`` is 0 on every other flit and on every
flit that leaves on ``mesh_inj``. The 8 ejection credits are the entries of the tile's ejection queue
(``EJ_QUEUE_DEPTH``). The tile returns one when it pops an entry. A credit pulse is
high for exactly one cycle per credit. Flits leave the injection queue in the
order they were written. Only responses arrive on ``ej_`` and only requests leave
on ``inj_``.

The top drives 0 on every ``ej_flit`` bit except ``tag``, ``msg``, ``status``
and ``payload``, the only fields that the tile reads, so ``cls``, ``kind``,
``dst_node``, ``dst_unit``, ``dst_tile``, ``src_node``, ``src_tile``,
``thread``, ``reserved`` and ``be`` arrive at the tile as 0 whatever the mesh
delivered. A testbench that drives the tile alone may put any value in those
bits. Outside ``ej_valid`` the flit's bits are not specified.

Tile errors
-----------

The tile drops a response and pulses ``cfg_error`` for one cycle when its tag
names no valid entry (including, in a table of fewer than 32 entries, a tag
of ``TRACK_DEPTH`` or more) or when its ``msg`` is not the expected response to
the entry's opcode. The ``thread`` field of a response is not checked.

A store acknowledgment that matches its entry with status error (2) completes
the store exactly like one with status ok, and also pulses ``cfg_error`` for
one cycle. Status 1 and 3 on a store acknowledgment are not counted. Each
response leaves the tile's head stage alone, one per cycle, and its pulse
comes in the next ``clk`` cycle, so a dropped response and a store error in
consecutive cycles give two pulses in consecutive cycles. A response that
waits in the head behind an acquire result pulses one cycle after it leaves.
Acknowledgments of loads, acquires and releases are never counted at the tile.
A store that reaches the synchronization handler is answered with a store
acknowledgment with error, which LOCK_ERRORS counts, so such a store counts in
both registers. Release 1.3 and earlier count only dropped responses.

Mesh ports
==========

Each mesh port carries one flit per cycle in each direction. Requests and
responses are two classes with their own credits, so a response never waits for
a request credit.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - direction
     - credits after reset
     - rule
   * - block to router (``mesh_inj<p>``)
     - 6 per class, held by the block
     - A flit of class ``c`` is sent only with a credit of class ``c``. Each
       cycle with ``mesh_inj<p>_credit[c]`` high returns one. The router must
       never return more than it has taken.
   * - router to block (``mesh_ej<p>``)
     - 6 per class, held by the router
     - The router sends a flit of class ``c`` only with a credit. The block
       pulses ``mesh_ej<p>_credit[c]`` for one cycle each time a slot of its
       6-flit class buffer ``c`` is freed. The router must never send a flit
       without a credit.

On the injection side each tile has a 4-flit buffer at the corner, and each port
picks one request per cycle round-robin among the tiles that PORT_MAP gives it.
A store's head is eligible only when its tail is in the buffer or the tile
marked it paired (Tile links), and the port has two request credits, and the head and tail then go in consecutive
request slots of the port. A handler response may go between them. When the
turn is at a store head that lacks the two credits, the port keeps the turn and
sends no other request until they are there. The handler's responses use the
response class of the port that the request came in on.

On the ejection side a response goes by ``dst_tile`` to its tile's two-entry link
register, and a request goes to the synchronization handler whatever its
``dst_unit``. The top does not check ``dst_node``.

Synchronization handler
=======================

The handler answers every request that reaches the block, one request per
cycle, taken round-robin between the two ports' request buffers. It answers on
the port the request arrived on and waits for a response credit there if it has
none. Every answer is the response type that the request expects, so the
sender's tracking entry is always freed.

The lock region is 32 consecutive 8-byte words starting at LOCK_BASE, which is
256-byte aligned. An address is in the region when ``addr[47:8]`` equals
``LOCK_BASE[47:8]``, and its lock is entry ``addr[7:3]`` of the lock table. The
owner of a held lock is the requester's ``src_node``, ``src_tile`` and ``thread``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - request
     - response
     - lock table
   * - acquire in the region, lock free
     - acquire result, ok
     - held by the requester
   * - acquire in the region, lock held by another
     - acquire result, fail
     - unchanged
   * - acquire in the region by the owner
     - acquire result, error, counted
     - unchanged
   * - release in the region by the owner
     - release ack, ok
     - freed
   * - release in the region, lock free or held by another
     - release ack, error, counted
     - unchanged
   * - acquire or release outside the region
     - its own response type, error, counted
     - unchanged
   * - load
     - load data 0, error, counted
     - unchanged
   * - store head (or single)
     - one store ack, error, counted
     - unchanged
   * - store tail
     - none, consumed
     - unchanged
   * - request class with a response message type
     - that type, error, counted
     - unchanged

A fail is not counted. LOCK_ERRORS counts every error response.

Configuration registers
=======================

``cfg_clk`` and ``cfg_phase``
-----------------------------

``cfg_clk`` is ``clk`` with every other pulse removed by a clock gate (period 1,886
ps, high for 471.5 ps). Its rising edges coincide with every second ``clk``
rising edge. ``cfg_phase`` is a ``clk`` flop that is high in exactly the ``clk``
cycles that end on a ``cfg_clk`` rising edge. A master in the ``clk`` domain drives
and samples the AXI4-Lite signals only at the ``clk`` edges that end a cycle with
``cfg_phase`` high. While the reset is in force ``cfg_phase`` is high and
``cfg_clk`` has an edge at every ``clk`` edge. The first ``cfg_clk`` edge after the
reset is edge 1 (see `Reset`_), and from there they fall on edges 1, 3, 5 and so
on.

The ``cfg_clk`` registers are read by ``clk`` logic directly, as one timing
domain. Error events from ``clk`` are held until the next ``cfg_clk`` edge takes
them, so none is lost between edges.

AXI4-Lite
---------

The slave handles one write and one read at a time. The address and data
channels of a write may come in either order or together, and the response
follows both. A register is chosen by address bits ``[11:2]``, and bits ``[1:0]``
are ignored. Writes honour ``axi_wstrb`` byte by byte. Bits not listed read as 0
and ignore writes. With ``axi_bready`` and ``axi_rready`` high, every transaction
completes within 8 ``cfg_clk`` cycles of its valid signals.

A write to ID or CREDITS, and any access to an address that is not in the map,
gets SLVERR (2'b10) and changes nothing, and such a read returns 0. A write to
TILE_ERRORS or LOCK_ERRORS with any strobe bit set clears the counter, whatever
its data, and gets OKAY. A read during a write to the same register returns the
old or the new value.

========  ============  ==================  =========================================  ============
address   name          access              bits                                       reset
========  ============  ==================  =========================================  ============
0x000     ID            RO                  [31:0] 0x414D4E49                          0x414D4E49
0x004     NODE          RW                  [5:0] node number of this cluster          0
0x008     INTERLEAVE    RW                  [2:0] home interleave                      0
0x00C     NODE_MAP0     RW                  [23:0] slots 0 to 3, 6 bits each           0x000C2040
0x010     NODE_MAP1     RW                  [23:0] slots 4 to 7, 6 bits each           0x001C6144
0x014     LOCK_BASE_LO  RW                  [31:8] address bits [31:8]                 0
0x018     LOCK_BASE_HI  RW                  [15:0] address bits [47:32]                0
0x01C     PORT_MAP      RW                  [7:0] mesh port of each tile               0xAA
0x020     CREDITS       RO                  [3:0] port 0 request, [7:4] port 0         0x6666
                                            response, [11:8] port 1 request,
                                            [15:12] port 1 response
0x024     TILE_ERRORS   RO, write clears    [15:0] dropped responses and store         0
                                            errors, all tiles
0x028     LOCK_ERRORS   RO, write clears    [15:0] handler errors                      0
========  ============  ==================  =========================================  ============

In NODE_MAP0 slot ``k`` is in bits ``[6k+5:6k]`` and in NODE_MAP1 slot ``k+4`` is in
the same bits, so the reset map sends slot ``k`` to node ``k``. CREDITS shows the
mesh injection credits the block holds at the read.

A write to NODE, INTERLEAVE, NODE_MAP, LOCK_BASE or PORT_MAP applies to requests
taken after the write's response. The address map and PORT_MAP are meant to be
changed only while every tile is idle, because requests in flight across the
change lose the ordering of `Where requests meet`_. Change NODE only while no
thread of the cluster holds a lock, and LOCK_BASE only while the lock table
holds none. The table keeps its entries across both writes.

Error counters
--------------

Both counters are 16 bits and saturate at 0xFFFF. TILE_ERRORS adds the
``cfg_error`` pulses of all eight tiles, up to eight in one ``clk`` cycle, so it
counts dropped responses and store acknowledgments with error. LOCK_ERRORS adds
one for each error response of the handler, an acquire by the lock's owner
included. Both rules are release 1.4's (ECO 2). Release 1.3 and earlier count
no store errors and answer an owner's acquire with fail.

TILE_ERRORS counts a tile's ``cfg_error`` pulse at the second ``cfg_clk`` edge
after the edge that starts the pulse. LOCK_ERRORS counts a handler error no
later than the second ``cfg_clk`` edge after the edge that launches its answer on
``mesh_inj<p>``, and may count it before the answer leaves.

Reset
=====

The block has one reset, ``rst_n``, for both clock domains. It is active low and
synchronous to ``clk``. There is no separate reset of ``cfg_clk``, so a reset of
one domain alone cannot happen, and every reset below is a reset of the whole
block. The top registers ``rst_n`` once, and that flop resets every flop of the
top and the tiles that has a reset, so all of them leave reset on the same edge.
Every flop that holds control state has one: valid bits, counters, pointers,
credits, the state of the sync slots and hold registers, the lock table and the
configuration registers. Registers that are always written before they are read
have none. These are the queue and buffer entries, the request held in a sync
slot or hold register, the thread, opcode and load data of a tracking entry, the
``mesh_inj<p>_flit`` registers, the data held in the link registers and
``core_rsp_data``. While the reset is in force every clock-gate enable is held
on, the divider's included, so the gated tables and the ``cfg_clk`` registers
see the reset at every edge.

Edges
-----

Let edge S be the first ``clk`` edge at which ``rst_n`` is sampled low, and edge
0 the first edge at which it is sampled high again. Every flop of the block that
has a reset is reset at edges S+1 to 0, and edge 1 is the first edge of normal
operation. ``rst_n`` must be sampled low at 16 consecutive edges at least.

============================  ===============================================================
edge or cycle                 what is seen
============================  ===============================================================
up to edge S                  normal operation
edge S+1                      the block is reset. A transfer taken at this edge is lost, and
                              the cores, routers and homes are reset at the same edge.
cycles after S+1 to edge 1    every ready and credit output low, every valid output low
edge 1                        ``core_req_ready`` rises to all ones in every tile
edge 1                        first edge at which a flit on ``mesh_ej<p>`` is taken
edge 2                        first edge at which a core request can be taken
edge 3                        first edge at which an AXI4-Lite transfer can be taken
============================  ===============================================================

A partner may present a transfer in the first cycle after the reset and hold it.
It is taken at the edge given above for its port.

No port accepts a transfer while the logic behind it is in reset. The core ready
bits are low, no credit is returned on ``ej_credit``, ``inj_credit`` or
``mesh_ej<p>_credit``, the AXI4-Lite ready signals are low, and a flit that arrives
on ``mesh_ej<p>`` is dropped.

State after reset
-----------------

=======================================  =============================================
state                                    after reset
=======================================  =============================================
tile input register and hold registers   empty
sync slots                               empty
tracking table                           every entry free, every next tag 0
                                         (from release 1.2), every list tail
                                         and the load append tag 0
load and store counters                  0 for every thread
per-thread load order                    empty
injection and ejection queues            empty
tile's injection credits                 4
top's ejection credits for each tile     8
corner buffers (4 flits per tile)        empty
tile link registers (2 entries)          empty
mesh injection credits                   6 per class per port
ejection class buffers                   empty
round-robin pointers                     any value
lock table                               every lock free
configuration registers                  the reset values of the register map
error counters                           0
held ``clk`` to ``cfg_clk`` events       none
AXI4-Lite transactions                   none in progress, ``bvalid`` and ``rvalid`` low
core response outputs                    ``core_rsp_valid``, ``core_rsp_tid``,
                                         ``core_rsp_op`` and ``core_rsp_status`` 0,
                                         ``core_rsp_data`` not reset
flit outputs                             every valid low, ``inj_flit`` 0 apart from
                                         ``src_tile`` and ``src_node``, which follow
                                         the configuration, the bits of
                                         ``mesh_inj<p>_flit`` not specified
=======================================  =============================================

Minimum length
--------------

The reset must clear every pipeline, credit loop and clock that a transfer
launched just before it could still be in. We do not rely on the partners seeing
the reset on exactly the same edge, so the length covers one of each in
sequence.

===============================================================  ============
what the reset must cover                                        ``clk`` cycles
===============================================================  ============
reset register and clock-gate enable, before the first reset     2
one ``cfg_clk`` period, so that an AXI4-Lite transfer ends        2
acknowledgment pipeline from the mesh pin to the core port       6
credit loop through the router                                   4
total                                                            14
===============================================================  ============

We round this up to 16 ``clk`` cycles (8 ``cfg_clk`` cycles), which is the
minimum. The block's own flops that have a reset are all reset at edge S+1, the
second edge of the reset. The rest of the length is for the transfers in flight
to and from its partners.

Reset group
-----------

``rst_n`` must be asserted and released together with the reset of the eight
cores, the network interfaces of every cluster, the mesh routers and the homes.
The block's credits and outstanding requests are shared with all of them. A
block reset alone would empty the ejection buffers while the router still held
their credits, and a home's late response to a load taken before the reset
would match the first new load that uses the same tag. The testbench resets its
core, mesh and home models with the block.

Throughput and latency
======================

These are the figures that the benches measure.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - figure
     - required
     - definition
   * - ``req_per_cycle`` (tile)
     - 1.0
     - loads taken per cycle over a long run of loads from all threads, with a
       round trip of at most ``TRACK_DEPTH`` - 8 cycles from the edge that takes
       a load to the edge that takes its response into the tile
   * - ``store_req_per_cycle`` (tile)
     - 0.5
     - stores taken per cycle in the same conditions, limited by the link's
       one flit per cycle. At the block's ports it holds in the same
       conditions for a tile that has its mesh port to itself, with the mesh
       returning credits at once. Tiles that share a port share its one flit
       per cycle.
   * - ``inject_flits_per_cycle`` (top)
     - 2.0
     - flits per cycle on both ``mesh_inj`` ports together, all tiles loading,
       271 Gb/s at 943 ps
   * - ``eject_flits_per_cycle`` (top)
     - 2.0
     - flits per cycle on both ``mesh_ej`` ports together in the same run
   * - ``ack_release_cycles`` (top)
     - at most 7
     - edges from the one that takes a store acknowledgment on ``mesh_ej<p>``
       to the one that launches the release completion it frees on
       ``core<i>_rsp``, with no contention. The design gives 6.

The top throughput figures hold while the mesh returns credits at once and the
round trip stays shorter, in cycles, than the tracking depth.
