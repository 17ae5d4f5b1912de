=========================
Amethyst-NI design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported only the faults they could show. Every fault below is
fixed in "Amethyst-NI specification" and "Amethyst-NI interface". The last
column names the run that must show the fix. Runs marked planned have not yet
been run, and this table is updated as they land.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Thread 1 loads A from a far home, then B from a near one. B's data
       arrives first and goes to the core, which has no tag to tell them apart
       and takes it as A's.
     - blocker
     - A thread's loads reach the core in issue order. The entry keeps early
       data, and each thread keeps its load tags in issue order.
     - tile ``+test=ordering`` and top ``+test=throughput`` with two homes of
       different latency (planned)
   * - DR-2
     - Thread 2 has a release parked and one load out. The load data frees the
       release, and in the next cycle the load data, the release completion and
       another thread's release all want the core port, which takes one. One is
       lost and its thread hangs.
     - major
     - One response per cycle, release completion first, then acquire result,
       then loads. At most one grant per cycle, with one entry and one queue
       slot held back for it.
     - tile ``+test=sync`` for this cycle and ``+test=full`` for a full table
       at a grant, with an assertion that no response is lost (planned)
   * - DR-3
     - Port 0 has one request credit. A store head takes it and holds the port
       for the tail, and the handler's response behind it waits with response
       credits free. Two clusters doing this can deadlock.
     - blocker
     - Separate arbitration per class. A store head goes only when its tail is
       at the corner and the port has two request credits.
     - top ``+test=credits``, the router withholding request credits while the
       handler answers (planned), and the message model's deadlock check
   * - DR-4
     - Both ports hold a response for tile 3 in one cycle. One link register
       per tile takes one and the other port stalls, so ejection tops out at
       1.875 flits per cycle. Four credits per class only just cover the
       four-cycle router loop.
     - major
     - A two-entry link register per tile that both ports can write in one
       cycle. Class buffers and router credits six deep.
     - top ``+test=throughput`` with responses spread at random over the tiles,
       goal ``eject_gbps`` at least 271 (planned)
   * - DR-5
     - A tile that stores every cycle fills its injection queue, because a
       store is two flits and the link carries one per cycle.
     - major
     - No change to the link, since the mesh port also carries one flit per
       cycle. The rates are specified as one load per cycle and one store every
       two cycles.
     - tile ``+test=throughput``, ``req_per_cycle`` 1.0 and
       ``store_req_per_cycle`` recorded (planned)
   * - DR-6
     - The tile virus returned one acknowledgment in four cycles while sending
       one store in eight, so half the acknowledgments were dropped as errors
       and the tile power rested on traffic that never happens.
     - major
     - Injection credits one flit in four cycles and one acknowledgment in
       eight, one for each store.
     - tile ``+test=virus`` asserts no dropped response and prints its rates
       (planned)
   * - DR-7
     - The valid and held bits sit behind clock gates that no write opens
       during reset, so they keep power-up or scan values. Simulation reads X
       after reset, and in silicon locks stay held.
     - blocker
     - Every clock-gate enable, the divider's too, is forced on during reset.
     - four-state simulation after reset, gate-level runs from random and
       all-ones starts, and a bench run after a scan load (planned)
   * - DR-8
     - A one-cycle reset at an edge that is not a ``cfg_clk`` edge resets no
       ``cfg_clk`` flop. A tile that registers ``rst_n`` one edge after the top
       counts a credit the top has just reset, nine credits for an eight-flit
       queue.
     - major
     - Minimum reset of 16 ``clk`` cycles. One reset register in the top, and
       every flop of the block leaves reset on the same edge.
     - tile and top ``+test=reset`` at 16 cycles, in mid-traffic, from a random
       start and in each cycle of a ``clk`` to ``cfg_clk`` transfer (planned)
   * - DR-9
     - A reset of the block alone empties the ejection buffers while the router
       still holds their credits, and a home's late answer to a load from
       before the reset matches the first new load with the same tag.
     - major
     - ``rst_n`` is asserted and released with the router's and the homes'
       resets, as the integration notes say.
     - top ``+test=reset`` with the mesh and home models reset alongside, and a
       first access after the reset (planned)
   * - DR-10
     - Tile 0's NoC pins face the corridor as well, so at its west end the
       corridor carries five links (1,500 wires). A 32 um corridor holds 1,216.
     - major
     - Corridor about 40 um at its west end, south leg about 114 um tall.
     - global route of the top with the links, no overflow in the corridor
       (planned)
   * - DR-11
     - With bump centres at 25 um plus 50 um steps, the 74 um west leg gets one
       column. Tile 7 has no VSS bump and one VSS bump feeds about 10,300 um2.
     - major
     - Bump centres at 12 um plus 50 um steps, and leg widths chosen so that
       each leg holds two columns or rows.
     - IR analysis of the top with the bump sources, and the combined map at
       1.25 times the virus power (planned)

The reviewers also checked these and found them sound: the six-edge
acknowledgment path within 7 cycles, a 5-bit tag for 16 to 32 entries, the
tile outline of about 5,400 um2, the far-tile link at about 700 of 943 ps on
repeated wire, the counter path at about 530 ps at the slow corner, the core
wires in a 12 um channel (206 against 456 tracks), M7 over tile 5 (600 against
684 usable tracks, tight), the IR split (0.5 + 1.9 = 2.4 = 3 / 1.25), and
``clk`` with ``cfg_clk`` timed as one domain.

Second review
=============

A second review worked through the revised plan in the same way before the
RTL was written. Its five cases are below. The third one replaced the address
hash with a per-tile port map, and the plan with that change was reviewed in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Thread 4 issues an acquire. Its ready bit is registered and the inputs
       are registered, so the bit falls only at the second edge, and the
       thread's next load is taken in between. It would be sent before the
       acquire result, or lost.
     - blocker
     - A one-request hold register per thread. The ready bit stays low until
       the held request has been issued.
     - tile ``+test=sync``, a request in the cycle after an acquire and after a
       release, and two back-to-back releases (planned)
   * - R2-2
     - A port is congested and gets single request credits back. Loads from
       the other tiles take every one, and a store head, which needs two,
       waits for ever. Its thread's release never completes.
     - major
     - When the round-robin turn is at a store head that lacks two credits,
       the port keeps the turn and sends no other request until it has them.
       Responses may still pass.
     - top ``+test=credits``, credits returned one at a time under load traffic
       on the store's port (planned)
   * - R2-3
     - Ports chosen by address hash, with one buffer per tile, reach only
       1.875 flits per cycle. In steady state all eight heads want one port in
       1/16 of cycles each way (``k`` = 0 or 8), so 2 x 7/8 + 1/8 = 1.875, that
       is 254.5 Gb/s against 271.
     - major
     - A per-tile port map register (PORT_MAP), four tiles to each port at
       reset. A tile's flits all use one port, which keeps a thread's load
       after its store to one address in order.
     - top ``+test=throughput``, goals ``inject_gbps`` and ``eject_gbps`` at
       least 271 (planned)
   * - R2-4
     - The reset group left out the cores and the other clusters' network
       interfaces. A core that keeps running sees its outstanding requests
       vanish, and another cluster's late response matches a new tag.
     - major
     - The cores, every cluster's network interface, the mesh routers and the
       homes are reset together.
     - top ``+test=reset`` with the core, mesh and home models reset with the
       block (planned)
   * - R2-5
     - A load or store to a lock address, or an acquire outside the lock
       region, reaches a handler that has no answer for it. The sender's entry
       is never freed and the thread hangs.
     - blocker
     - Every acquire and release goes to a handler, which answers every
       request with the response type that it expects, errors included, and
       counts the errors.
     - top ``+test=locks``, every row of the handler's table, and the message
       model (planned)
