=========================
Amethyst-NI design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported only the faults they could show. Every fault below is
fixed in "Amethyst-NI specification" and "Amethyst-NI interface". The last
column names the runs that cover the fix. Bench runs are named by their level
and plusargs, and every one named here runs in the benches' sign-off
configurations and passes on the current RTL. The message model and the
pipeline model are those of "Amethyst-NI protocol models", and both pass.
Layout and power entries name the release run that covers them.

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
     - tile ``+test=ordering`` (a far and a near home) and ``+test=random``
       (seeds 1 and 2), top ``+test=ordering`` (far then near and near then
       far), and the order check of both protocol models
   * - DR-2
     - Thread 2 has a release parked and one load out. The load data frees the
       release, and in the next cycle the load data, the release completion and
       another thread's release all want the core port, which takes one. One is
       lost and its thread hangs.
     - major
     - One response per cycle, release completion first, then acquire result,
       then loads. At most one grant per cycle, with one entry and one queue
       slot held back for it.
     - tile ``+test=sync`` for this cycle, with the other release at ten
       offsets, and ``+test=full``
       for a full table at a grant, both checking every response against the
       model, and the responses check of the pipeline model
   * - DR-3
     - Port 0 has one request credit. A store head takes it and holds the port
       for the tail, and the handler's response behind it waits with response
       credits free. Two clusters doing this can deadlock.
     - blocker
     - Separate arbitration per class. A store head goes only when its tail is
       at the corner and the port has two request credits.
     - top ``+test=credits``, with port 0 left one request credit and a store
       head while the handler answers on it, and the message model's
       store-tail and deadlock checks
   * - DR-4
     - Both ports hold a response for tile 3 in one cycle. One link register
       per tile takes one and the other port stalls, so ejection tops out at
       1.875 flits per cycle. Four credits per class only just cover the
       four-cycle router loop.
     - major
     - A two-entry link register per tile that both ports can write in one
       cycle. Class buffers and router credits six deep.
     - top ``+test=throughput`` with responses spread at random over the
       tiles, 2.0 flits per cycle each way (271.5 Gb/s against the goal
       ``eject_gbps`` of 271), 23 cycles of the run with two responses for one
       tile
   * - DR-5
     - A tile that stores every cycle fills its injection queue, because a
       store is two flits and the link carries one per cycle.
     - major
     - No change to the link, since the mesh port also carries one flit per
       cycle. The rates are specified as one load per cycle and one store every
       two cycles.
     - tile ``+test=throughput``, ``req_per_cycle`` 1.000 and
       ``store_req_per_cycle`` 0.500
   * - DR-6
     - The tile virus returned one acknowledgment in four cycles while sending
       one store in eight, so half the acknowledgments were dropped as errors
       and the tile power rested on traffic that never happens.
     - major
     - Injection credits one flit in four cycles and one acknowledgment in
       eight, one for each store.
     - tile ``+test=virus``, 0.25 flits injected and 0.125 acknowledgments per
       cycle, failing on any dropped response
   * - DR-7
     - The valid and held bits sit behind clock gates that no write opens
       during reset, so they keep power-up or scan values. Simulation reads X
       after reset, and in silicon locks stay held.
     - blocker
     - Every clock-gate enable, the divider's too, is forced on during reset.
     - tile ``+test=reset`` from a random start state (seed 5), and top
       ``+test=reset`` after arbitrary state and a scan load, which then
       acquires every lock. The four-state reset simulation (``make xcheck``)
       and sign-off's gate-level runs of both benches on the synthesized and
       routed netlists, from three random starts and from all ones, pass in
       release run ``release_2``
   * - DR-8
     - A one-cycle reset at an edge that is not a ``cfg_clk`` edge resets no
       ``cfg_clk`` flop. A tile that registers ``rst_n`` one edge after the top
       counts a credit the top has just reset, nine credits for an eight-flit
       queue.
     - major
     - Minimum reset of 16 ``clk`` cycles. One reset register in the top, and
       every flop of the block leaves reset on the same edge.
     - tile ``+test=reset`` (seeds 4 and 5) at the minimum length, alone and in
       mid-traffic, with four injection credits after each reset, top
       ``+test=reset`` from arbitrary state, and top ``+test=reset_cdc`` in
       each cycle of a ``clk`` to ``cfg_clk`` transfer
   * - DR-9
     - A reset of the block alone empties the ejection buffers while the router
       still holds their credits, and a home's late answer to a load from
       before the reset matches the first new load with the same tag.
     - major
     - ``rst_n`` is asserted and released with the router's and the homes'
       resets, as the integration notes say.
     - top ``+test=reset`` in mid-traffic with the core, mesh and home models
       reset alongside and an access in the first cycle after each reset, and
       tile ``+test=reset`` with its homes and corner reset alongside
   * - DR-10
     - Tile 0's NoC pins face the corridor as well, so at its west end the
       corridor carries five links (1,500 wires). A 32 um corridor holds 1,216.
     - major
     - Corridor about 40 um at its west end, south leg about 114 um tall.
     - the routed top of release run ``release_2``, with a 40.2 um
       corridor: global routing ends with every gcell edge within its tracks
       (two edges use one track of the reserve that the layer adjustment
       keeps), detailed routing with no violation, and sign-off's routing and
       DRC checks pass
   * - DR-11
     - With bump centres at 25 um plus 50 um steps, the 74 um west leg gets one
       column. Tile 7 has no VSS bump and one VSS bump feeds about 10,300 um2.
     - major
     - Bump centres at 12 um plus 50 um steps, and leg widths chosen so that
       each leg holds two columns or rows.
     - sign-off's IR check of the top with the 43 bumps as sources, two
       columns of them over the west leg (1.19% on VDD and 0.71% on VSS at the
       virus power, limit 1.9%), and the combined map of both levels at 1.25
       times the virus power (1.40% and 0.87%, limit 3%), release run
       ``release_2``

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
     - tile ``+test=sync`` on every thread, a request in the cycle after an
       acquire and after a release, and two back-to-back releases, and the
       pipeline model, whose variant without the hold register fails
   * - R2-2
     - A port is congested and gets single request credits back. Loads from
       the other tiles take every one, and a store head, which needs two,
       waits for ever. Its thread's release never completes.
     - major
     - When the round-robin turn is at a store head that lacks two credits,
       the port keeps the turn and sends no other request until it has them.
       Responses may still pass.
     - top ``+test=credits``, request credits returned one at a time on the
       store's port while other tiles keep loads coming, and the message
       model's starving-store check
   * - R2-3
     - Ports chosen by address hash, with one buffer per tile, reach only
       1.875 flits per cycle. In steady state all eight heads want one port in
       1/16 of cycles each way (``k`` = 0 or 8), so 2 x 7/8 + 1/8 = 1.875, that
       is 254.5 Gb/s against 271.
     - major
     - A per-tile port map register (PORT_MAP), four tiles to each port at
       reset. A tile's flits all use one port, which keeps a thread's load
       after its store to one address in order.
     - top ``+test=throughput``, 2.0 flits per cycle each way (271.5 Gb/s
       against the goals ``inject_gbps`` and ``eject_gbps`` of 271), and top
       ``+test=credits``, both ports busy in 300 of 300 cycles with random
       addresses
   * - R2-4
     - The reset group left out the cores and the other clusters' network
       interfaces. A core that keeps running sees its outstanding requests
       vanish, and another cluster's late response matches a new tag.
     - major
     - The cores, every cluster's network interface, the mesh routers and the
       homes are reset together.
     - top ``+test=reset`` with the core, mesh and home models reset with the
       block
   * - R2-5
     - A load or store to a lock address, or an acquire outside the lock
       region, reaches a handler that has no answer for it. The sender's entry
       is never freed and the thread hangs.
     - blocker
     - Every acquire and release goes to a handler, which answers every
       request with the response type that it expects, errors included, and
       counts the errors.
     - top ``+test=locks``, every row of the handler's table from local
       threads and from other nodes, and the message model's check that every
       request is answered

All five cases are closed on the design as built:

* R2-1 is fixed in the tile's request port, which has a hold register per
  thread, and tile ``+test=sync`` and the pipeline model cover it.
* R2-2 is fixed in the top's injection ports, which keep the turn at a waiting
  store head, and top ``+test=credits`` and the message model cover it.
* R2-3 is fixed by the PORT_MAP register, which gives each port arbiter the
  tiles it serves, and top ``+test=throughput`` and ``+test=credits`` cover
  it.
* R2-4 is fixed by the block's single reset register and the reset group in
  "Amethyst-NI integration notes", and top ``+test=reset`` covers it.
* R2-5 is fixed in the synchronization handler, which answers every request
  with the response type that it expects, and top ``+test=locks`` and the
  message model cover it.

Closure findings
================

The runs that closed timing and the hand-off found the faults below. None of
them changed the architecture. Each was shown by a failing figure in a run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CL-1
     - Flat timing took the budgets' mean clock arrival over all 57,458
       registers, sign-off over the top's 7,496, because it reads the tiles as
       macros. The tiles' registers arrived 25 to 43 ps ahead of the top's, so
       one output path read -21.7 ps flat and +15.4 ps at sign-off.
     - major
     - The budgets count from the mean arrival at the top's own registers, the
       tiles' registers are balanced to it, and the flat run takes its
       reference among the top's registers as sign-off does.
     - ``make flat-timing`` and ``make skew`` (the two means 0.5 ps apart at
       SS), run record ``amethyst_ni_closure_1``
   * - CL-2
     - After global routing the estimate put about 50 ps more on the clock
       trunks to the corner's gated registers than the routed tree has. Hold
       repair there buffered paths with 60 to 180 ps of hold slack, eight
       buffers (325 ps) on each of some core output paths.
     - major
     - Clock nets route on M4 to M7, where the estimate follows the routed
       tree.
     - sign-off's slack check of the routed top, run record
       ``amethyst_ni_closure_1``
   * - CL-3
     - Skew across the hierarchy was 95.8 ps at SS against 100 ps. The routed
       tiles came 25 to 45 ps ahead of the top, and the groups behind the
       queue entries' clock gates 50 to 60 ps after the rest of the top.
     - major
     - The ECO stage buffers each tile clock pin whose registers are over
       20 ps early on the extracted wires, and the tree's leaf clusters hold
       at most 12 registers within 25 um.
     - ``make skew`` (77.8 ps at SS, 45.0 ps at FF), run record
       ``amethyst_ni_closure_1``
   * - CL-4
     - Hold slack was +6.6 ps in the tile and +6.2 ps in the top, and the last
       misses had to be fixed by rebuilding from an earlier stage.
     - minor
     - An ECO stage on the routed database of each level repairs setup under
       5 ps and hold under 10 ps on the extracted wires and routes only what it
       changed.
     - ``make tile-eco`` and ``make top-eco`` in ``make signoff``, sign-off's
       slack check (hold +10.1 ps in the tile, +14.3 ps in the top)
   * - CL-5
     - The ready-entries case no longer caught its bug at 32 entries, and no
       bench filled the tile's ejection queue.
     - minor
     - The case was written again for 32 entries. A tile case fills the queue
       with legal traffic, and the tile bench fails if it does not reach 8.
     - tile ``+test=sync`` with ``tests/cases/tile_ready_entries.case`` (fails
       on an RTL copy with the rule one entry short) and
       ``tests/cases/tile_ejection_full.case``
   * - CL-6
     - The hand-off constraints read the sign-off command's helper for the
       mean clock arrival, and named internal pins. The block's views, read
       with them by a new user, were up to 54 ps more optimistic than the
       block's sign-off at SS.
     - major
     - Each mode's constraints are written per corner with plain delays, the
       views are written on the platform's extraction, and the port drivers and
       derates stay in the constraints.
     - ``make handoff-check`` (every port group within 5 ps of sign-off), run
       record ``amethyst_ni_handoff``
   * - CL-7
     - CI proved the placed tile only against synthesis's reading of the RTL,
       and the equivalence tool cannot read SystemVerilog.
     - minor
     - A second proof of the placed tile against the SystemVerilog RTL, read
       by Yosys, runs in CI.
     - ``make tile-equivalence-rtl``, run record ``ni_tile_equivalence_rtl``

Power review
============

Release 1.0 draws 68.6 mW at the virus and 57.0 mW under ``latency``, which
moves 0.06 flits a cycle. Most of that is registers that load when nothing is
valid and the logic behind them, because the testbench drives random values on
idle core request inputs and on idle flits. The changes below come after the
RTL freeze and have the power report of release 1.0 as their reason. The ports
keep their protocol: every valid transfer is the same, cycle for cycle. What
changes is what a payload register and the port behind it hold while idle, and
the specification gives that for each one.

Plan
----

The rows below stand as changed by the findings that follow them (PR-1 to
PR-9), and the RTL was changed to match them only after both readings.

.. list-table::
   :header-rows: 1
   :widths: 6 24 30 20 20

   * - id
     - register
     - change
     - idle value
     - reason
   * - PW-1
     - tile request port input payload (``input_tid``, ``input_op``,
       ``input_addr``, ``input_data``, ``input_be``, 125 bits)
     - clocked through its own clock gate, enabled by ``core_req_valid`` or
       reset; ``input_valid`` stays on the free clock
     - the last request presented with ``core_req_valid`` high, or what the
       core drove during reset (PR-2)
     - loads every cycle today, and its fields reach the issue ports and the
       packetizer's output register
   * - PW-2
     - tile depacketizer link register payload (tag, message, status, data,
       74 bits)
     - clock gate enabled by ``ej_valid`` or reset; ``link_valid`` stays free
     - the last response flit
     - loads every idle flit today
   * - PW-3
     - tile depacketizer head register fields (``head_tag``, ``head_status``,
       ``head_payload``)
     - clocked through a clock gate enabled when the head is free and a
       response comes in (bypass or queue pop) or in reset, where they load
       whenever the head is free today
     - the last response
     - ``head_payload`` is the tracking table's shared write data, which
       reaches all 32 entries' D pins
   * - PW-4
     - tile packetizer output register (``link_flit``)
     - clocked through a clock gate enabled when a flit leaves (queue pop or
       bypass) or in reset; its reset stays
     - ``inj_flit`` holds the last flit sent, its source fields from the
       present configuration (PR-1)
     - today it takes the queue head or the issue ports' fields every cycle
   * - PW-5
     - tile tracking table ``append_tid`` and ``append_tag``
     - load only with a load issue on the main port, or in reset (PR-5,
       PR-8)
     - the last load's thread and tag
     - they follow the issue ports every cycle today
   * - PW-10
     - tile response port ``core_rsp_data``
     - clock gate enabled when a response goes out in the next cycle or one
       went out in this one (``core_rsp_valid``), or in reset
     - zero, as today: the register only clears after a load's data
     - loads zero every idle cycle on the free clock today
   * - PW-11
     - tile tracking table ``thread`` and ``op`` of each entry
       (5 bits an entry, 160 in all)
     - a clock gate for each entry's thread and opcode, enabled while the
       entry is free or in reset, with ``main_entry`` as the data select; the
       next tag keeps its plain enable (PR-7)
     - unchanged (they hold between writes today as well)
     - plain enables on the free clock today, so that 160 flops take the clock
       every cycle to hold their value
   * - PW-12
     - tile tracking table ``list_tail`` of each thread (5 bits a thread)
     - a clock gate per thread, enabled by the append to that thread or reset
     - unchanged
     - as PW-11
   * - PW-6
     - top ejection port arrival register (``arrival_flit``, 128 bits, two
       ports)
     - clock gate enabled by ``mesh_valid`` or reset; ``arrival_valid`` stays
       free
     - the last flit from the router
     - loads every idle flit today
   * - PW-7
     - top class flit buffers (response and request classes) and the
       injection buffers
     - each entry's clock gate is enabled by an early write hint with the
       write slot, ``!full`` or reset, where today the entry at the write
       slot is clocked every cycle while the buffer is not full. The hint is
       ``arrival_response`` at the response buffers, ``arrival_valid`` in the
       sync handler and ``link_valid`` at the corner injection buffers, each
       ahead of the late ``pop`` (PR-3, PR-4)
     - entries keep what was last written
     - the gate is on without a write
   * - PW-8
     - top link register output and spare registers
     - both gates also need a credit: ``spare_valid | (offer[0] | offer[1])
       & can_one`` for the output and ``(offer[0] | offer[1]) & can_one &
       (spare_valid | offer[0] & offer[1])`` for the spare, each with reset,
       where today both open on any offer (PR-3, PR-4)
     - unchanged
     - an offer without a credit clocks both registers
   * - PW-9
     - top injection port output register (``mesh_flit``)
     - loads only when a flit is sent (``send_request | send_response``) or
       in reset (PR-5)
     - ``mesh_inj*_flit`` holds the last flit sent
     - loads the round-robin candidate every cycle today

Every new clock gate is the design's own ``ni_clock_gate``, with ``scan_en``
on its test enable, so that shift and capture clock every flop as before. Every
gate that is added opens during reset, as the design's other gates do, so that
no payload register leaves reset holding an unknown value in four-state
simulation. The plain enables (PW-5, PW-9) are muxes in front of free-clocked flops,
because the group is narrow (PW-5) or its flops drive the router's pins
directly (PW-9). The sync handler's stage register is left as it is, because its
inputs are buffer heads, which hold while idle after PW-7.

The cases to be worked through for each change are: a gated register meets
reset (asserted and released in the middle of traffic, and the first cycle
after release), a scan shift and the capture that follows it, a change of mode
(``scan_en`` rising and falling between shift and capture or functional
operation), and the first valid transfer
after each of these.

Findings
--------

We read the plan against "Amethyst-NI specification", "Amethyst-NI interface",
the RTL of both levels and the benches, and worked each change through reset in
mid-traffic and the first cycles after it, a scan shift and capture with
``scan_en`` changing, and the first transfer after each. We traced every reader
of each payload register while its valid is low. Nothing was changed in the RTL.
One small simulation was run on the unchanged tile (``cfg_tile`` 3, idle inputs
at 0, 16-cycle reset). The slack figures come from the sign-off timing reports
of release run ``release_3`` (``func``, SS, setup). The cases were worked on
PW-1 to PW-9 as first planned. The later revision, which puts PW-3 and PW-4 on
gates that open in reset and adds PW-10 to PW-12, was read but not worked
through, and it still needs the same review. A second reading then worked the revised PW-3 and
PW-4 and the new PW-10 to PW-12 through the same cases (PR-7 to PR-9).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - PW-4 gives the idle value of ``inj_flit`` as the last flit sent, zero
       after reset, and the interface gives ``inj_flit`` 0 after reset. But
       ``src_tile`` and ``src_node`` are added after the link register, from
       registers that load ``cfg_tile`` and ``cfg_node`` every cycle. In the
       simulation tile 3 drives ``0000_0600_0000_...`` (``src_tile`` 3) in
       every idle cycle after reset. After a NODE write the idle flit also
       changes without a flit being sent.
     - minor
     - State the idle value as the last flit sent with ``src_node`` and
       ``src_tile`` of the present NODE and tile number, all other fields 0
       after reset, in the plan and in the interface's state after reset.
       No bench change, because the tile bench reads ``inj_flit`` only with
       ``inj_valid`` high.
     - tile ``+test=reset +seed=4`` for the first flit after reset, and
       ``make review-idle-flit`` for the idle flit
   * - PR-2
     - PW-1 gives the idle value of the input payload as the last request
       taken. The gate opens on ``core_req_valid``, not on a taken request.
       In the interface's handshake example load B of thread 3 is presented in
       cycle 2 with ``ready[3]`` low. It is not taken, but its fields are
       loaded at edge 3 and stay if the core then drops ``core_req_valid``.
     - minor
     - Give the idle value as the last request presented (or what the core
       drove during reset). The function is unaffected, because
       ``input_taken`` still needs ``ready_seen``.
     - tile ``+test=random +seed=1`` and ``+test=random +seed=2``, which
       present requests of threads whose ready bit is low
   * - PR-3
     - PW-7 gives the entry enable as ``write & write_slot[i] & !full`` and PW-8
       the link register enables as ``output_load`` and ``spare_load``. Today
       each of these gates also has ``| !reset_n``, and the specification says
       that every clock-gate enable is forced on during reset. The plan's note
       that added gates open during reset does not cover changed gates. Built
       as written, the corner buffers, class buffers and link registers keep
       power-up values through reset, and the link register passes them to
       the tile on ``ej_flit``.
     - minor
     - Keep ``| !reset_n`` on every changed enable (PW-7 and PW-8).
     - ``make xcheck`` only sees control outputs and will not catch it.
       ``make review-top-payload`` checks that these entries are known after
       reset.
   * - PR-4
     - PW-7 and PW-8 move gate enables onto the crossbar's late cone. The
       response buffer's ``write`` contains ``pop``, which is the OR of the
       eight link registers' ``take``. ``take`` is decoded from both ports'
       heads (``dst_tile``) and the credits. Today that cone ends at flops: response
       buffer ``count[0]`` at +79.6 ps and link register ``credits[3]`` at
       +74.1 ps, both starting at a response buffer entry. The link register
       gates, enabled from ``offer`` alone, have +153.1 ps. An ICG's clock
       pin is ahead of its flops by the gated branch, so the same cone
       ending at an enable has less slack than these figures. The RTL
       comments of both modules say the enables were kept off this cone on
       purpose.
     - major
     - Response buffer enable ``arrival_response & write_slot[i] & !full |
       !reset_n``, which drops only the ``!(bypass & pop)`` term. The slot
       is then also clocked in a bypass cycle, which is harmless because the
       pointer does not move. Link register enables ``spare_valid | (offer[0]
       | offer[1]) & can_one | !reset_n`` and ``(offer[0] | offer[1]) &
       can_one & (spare_valid | offer[0] & offer[1]) | !reset_n``. Each of
       these covers its load and is made from registers and ``offer``.
     - sign-off's slack check in ``func`` and ``capture`` at SS on the
       changed top, and top ``+test=throughput`` and ``+test=credits`` for
       both ports delivering to one tile
   * - PR-5
     - The plain enables of PW-5 and PW-9 have no reset term, so
       ``append_tid``, ``append_tag`` and ``mesh_flit`` stay unknown in
       four-state simulation from power-up until the first load or flit.
       Today they load during reset. ``mesh_inj<p>_flit`` is then unknown at
       the block's ports until each port sends. This contradicts the plan's
       statement that no payload register leaves reset unknown. We traced
       every reader and each one is qualified by ``append`` or
       ``mesh_inj<p>_valid``. In the first version PW-3 had the same gap,
       which left all 32 load words unknown after reset, and the revision
       closes it.
     - minor
     - Also load these registers while reset is asserted, as their gated
       neighbours do, or correct the plan's statement and keep "not specified"
       for ``mesh_inj<p>_flit`` in the interface.
     - ``make xcheck`` for the control outputs, and
       ``make review-tile-payload`` and ``make review-top-payload`` for the
       payload registers after reset
   * - PR-6
     - The interface says that every tile input except ``clk``, ``rst_n`` and
       scan is captured in a flop with no logic between the pin and the flop,
       and that the mesh inputs are captured in flops at the block edge. With
       PW-1, PW-2 and PW-6, ``core_req_valid``, ``ej_valid`` and
       ``mesh_ej<p>_valid`` also drive a clock-gate enable through an OR with
       the reset. Their budgets then end at an ICG. The valid flops have
       +273.8, +114.7 and +111.5 ps today.
     - minor
     - Name the three valid inputs as exceptions in the interface's
       conventions, and say in the specification's port budgets that those
       budgets also hold at the gate enables.
     - sign-off's slack check of both levels in ``func`` and ``capture`` at
       SS, and the flat timing across the hierarchy
   * - PR-7
     - PW-11 puts the entry's write select (``main_entry[e] | sync_entry[e]``)
       and ``link_here`` on gate enables. Both come late: today the select
       reaches ``op[0][0]`` through its mux with +153.3 ps and ``link_here``
       reaches ``next_tag[0]`` with +181.1 ps. A gate's required time is
       171 ps earlier than a flop's, because its clock pin sits two tree levels
       up (109 ps against 220 ps at ``op[0][0]``) and its setup is 71 ps
       against 21 ps. Without the last mux cell (78 ps) the select cone would
       keep between -17 and +61 ps at the gate, and ``link_here`` about +10 ps,
       before 64 more gates and their clock branches are placed.
     - major
     - Enable each entry's thread and opcode gate from ``!valid[e]`` (or reset),
       which is a flop, and keep ``main_entry[e]`` as the data select. A free
       entry then loads every cycle, and its last load is the take. Only a
       response for a free entry reads those fields, and it is dropped as an
       error either way. Keep ``next_tag`` on its plain enable unless the
       placed tile shows the margin.
     - sign-off's slack check at SS in ``func`` and ``capture`` on the changed
       tile
   * - PR-8
     - The ``next_tag`` and ``list_tail`` gates of PW-11 and PW-12 open in
       reset, but their only data is ``append_tag``, which PW-5 loads only on
       a load issue and leaves unknown from power-up (PR-5). In four-state
       simulation all 32 next tags and 8 tails then stay unknown after reset,
       against the plan's reason for the reset term. Every reader is
       qualified by ``has_next`` or ``list_busy``, which are reset.
     - minor
     - Take PR-5's first fix and load ``append_tid`` and ``append_tag`` in
       reset as well. ``main_tag`` is 0 once ``valid`` is reset, so both
       fields then leave reset known.
     - ``make review-tile-payload`` and ``make review-top-payload``, which
       fail on the 32 ``next_tag`` fields of every tile (record "amethyst_ni
       review checks: idle flit and payload registers after reset")
   * - PR-9
     - The five rows add 75 gates whose enables take ``!rst_n`` (one each for
       PW-3, PW-4 and PW-10, 64 for PW-11, 8 for PW-12). The reset already
       has the tile's smallest margins. It reaches ``link_flit[53]`` with
       +21.1 ps, the tile's worst setup, and today's 64 gate enables with
       +34.8 ps at the worst (the data gate of entry 7).
     - minor
     - No change to the plan. The reset's slack to every gate enable is read
       on the placed tile before the change is kept, within the
       specification's 500 ps reset budget.
     - sign-off's slack check at SS in ``func`` on the changed tile

We also checked these and found them sound. Each load condition equals the next
valid: ``pop | bypass`` for ``inj_valid`` (PW-4), the ``append`` condition
(PW-5), ``send_request | send_response`` for ``mesh_valid`` (PW-9) and
``output_load`` and ``spare_load``, which take at most one response while the
spare is valid and two only into an empty spare (PW-8). No buffer is written
while full, because the 4 corner credits and the 6 router credits per class
cover each buffer. The depacketizer's queue and head read ``link_response`` at
the edge after ``ej_valid``, and its lookup on the held tag is used only under
``head_valid``. A request in the first cycle after reset is loaded at edge 1
and taken at edge 2 as before. With ``scan_en`` on every new test enable each
flop shifts, and a change of ``scan_en`` while ``clk`` is high waits for the
latch. The benches read the flits and ``core_rsp_data`` only with their valid
high, so they see no change. The handler's stage inputs hold while idle. The
corner buffer enable from ``inj_valid`` has +274.3 ps at its pointer today. The
specification's workload power table will have to be measured again after the
change.

In the revised rows we found these sound. PW-3's enable is the load condition
of ``head_valid`` (``head_free`` and ``incoming_valid``), and every reader of
the head fields is qualified by ``head_valid`` or ``head_fire``. PW-4's enable
is the condition of ``inj_valid``, and with its reset kept and the gate open in
reset ``inj_flit`` leaves reset as PR-1 gives it. For PW-10, ``load_data`` is 0
whenever ``load_ready`` is low, because no entry is picked. From the end of a
reset of two cycles or more, ``core_rsp_data`` is then 0 in every cycle with
``core_rsp_valid`` low and equals today's value in every cycle. The
``release_valid`` and ``acquire_pending`` terms of that enable are not needed.
PW-11's enables are today's write conditions. When both ports issue, they take
different entries (the RTL asserts it), and each entry keeps the right owner as
long as its data select stays ``main_entry[e]`` and is not shared on
``main_valid``. A re-taken entry is written at its take edge. PW-12's enable is
``append_here``, and an append in the cycle its list empties writes the new
tail and links the leaving entry, as today. With ``scan_en`` on every test
enable, shift and capture are unchanged. The enable cones of PW-3, PW-4 and
PW-10 reach today's flops with +434.7 ps (``head_valid``), +328.0 ps
(``inj_valid``) and +432.5 ps (``core_rsp_valid``), and ``append_here``
reaches ``list_tail`` with +423.7 ps, which covers the 171 ps that a gate
costs. ``load_ready`` is not on the tile's worst path, which goes on through
``load_tid`` to the data select (``core_rsp_data[62]`` at +27.4 ps). The second
reading's figures come from our own timing session on the ``release_3`` tile
database (SS, ``func``, sign-off's written constraints), which gives sign-off's
+153.3 ps at ``op[0][0]`` and +35.2 ps at ``list_busy``. No simulation was run
for it.

ECO review (release 1.2)
========================

Release 1.1 (commit 8e8b3c3, run ``release_5``) is signed off at both levels.
The power review's payload check (record "amethyst_ni review checks: idle flit
and payload registers after reset") fails on the tracking table's 32
``next_tag`` fields in every tile: PR-7 kept them on their plain enable,
``link_here``, which has no reset term, so 256 registers of the block stay
unknown after reset until an entry is first linked. Every reader is qualified
by ``has_next``, which is reset, so no function is expected to change. The
change is made as a functional ECO on release 1.1's routed databases, the
block's first change after its sign-off: the RTL and benches of release 1.1
stay as they are, and the change is a patch and a scripted stage with its own
sign-off configurations.

Plan
----

The plan stands as changed by the findings that follow it (ER-1 to ER-4), and the
stage was run in this form in release run ``release_6`` (record "ECO 1: next tags
clear in reset, on release 1.1's routed layouts").

ECO-1. **The next tags clear in reset.** Each entry's ``next_tag`` takes
``if (!rst_n) next_tag[e] <= '0; else if (link_here) next_tag[e] <=
append_tag;`` in place of the plain enable. After any reset of one cycle or
more every field is 0, whatever state the table had, and the specification's
Idle registers and the interface's State after reset say so.

Why this form. In release 1.1's routed tile netlist (run ``release_5``) each of
the 160 ``next_tag`` bits is an ``SDFHx1`` whose D input has a fanout of one
and is driven by a complex gate into which synthesis folded ``link_here``: 94
``AO32x1``, 65 ``OAI22x1`` and one ``AO22x1``. Each entry has one inverter
that carries the inverted ``link_here`` to its five gates (ER-4), but the
enable also reaches the AND terms of the ``AO32x1`` split over two inputs. The
other form that the power review named, the enable taking ``!rst_n`` so that
each field loads ``append_tag`` in reset, would therefore need those gates
rewired bit by bit or a multiplexer at each D pin, again 160 cells, and would
leave the fields known only once ``append_tag`` is (three cycles into the
reset). Clearing needs one two-input AND at each D pin, ``D = rst_n & D_old``,
which is the patched RTL's next state exactly. It does not depend on
``append_tag``, no existing cell changes, and only the 160 flops' D nets and
the reset net that feeds the new buffer get new pins.

Cells. 160 ``AND2x2_ASAP7_75t_R``. The reset enters the tile at its port
buffer and spreads over a tree of 64 buffer and inverter nets, 33 of them in
the true polarity. The 160 flops stand in an area of 15.4 by 13.2 um (x 60.7
to 76.0 um, y 12.2 to 25.4 um), where the nearest true-polarity nets have 6, 12
and 2 loads. One ``BUFx12f_ASAP7_75t_R`` drives all 160 gates, fed from the
true-polarity net with a pin nearest to the gates' centre, which is
``net1590`` (ER-1). The first form of this plan had 8 ``BUFx2`` for groups of
20 (168 cells), which the review found to cost the source net's own loads
19.0 ps where one buffer costs 6.2 ps. The ECO adds **161 cells** to the tile
and removes or moves none; these are the goals of ``signoff/ni_tile_eco.toml``.
The top gains no cell.

Timing. The reset's budget at the tile is 500 ps of the 943 ps period
(specification, Port budgets). The new reset paths run from the port buffer
through the tree to ``net1590``, the new buffer, the AND gate and the D pin,
with no other logic. In release 1.1 the reset's worst endpoints are
``after_last[7]`` (+27.2 ps), ``link_flit[34]`` (+34.8 ps) and the
packetizer's entry 6 gate enable (+38.9 ps), which keep their cells (ER-2).
``net1590``'s own six loads, the load-data gate enables of entries 7, 10 and
15, take one buffer pin more. Each ``next_tag`` data path gains one AND gate,
on +178.8 ps today.

Scan. The flops, their scan inputs and the chains do not change. In shift the
flop takes its scan input. In capture it takes ``rst_n & D_old``.

Layout. The stage works on release 1.1's final routed tile database. It finds
the registers and nets by query, places the new cells next to their flops and
legalizes them into free sites with every existing cell locked (fill taken out
first and put back after), takes up the wires of the nets whose pins changed
and routes only those, then writes fill, GDS and the tile's views (LEF, and
Liberty one corner a session). The top keeps release 1.1's routed database and
is timed again with the new views and GDS.

Equivalence. Sign-off's ``equiv`` compares the edited netlist with the
patched RTL's synthesis and ``rtl`` with the patched RTL, register by register.

Metal-only form. Release 1.1 has no spare cells. A metal-only version of the
same change would have needed 160 spare two-input gates (or NAND gates with
inverters) and 8 spare buffers placed in the base layers near the table, with
their inputs tied, before release 1.1's routing.

Tests. No port shows the change, so sign-off's own benches can't tell the two
releases apart, and the release rests on ``equiv`` and ``rtl`` (ER-3). The
payload-after-reset check reads inside the tile. It runs in extra benches of the
ECO's configurations, which sign-off's coverage and mutants checks run and
which fail on release 1.1's RTL, and the power review's four-state payload
checks run on the patched RTL in ``make signoff``.

Findings
--------

We worked the plan through a reset alone, a reset in mid-traffic with entries
linked and loads outstanding, the first cycle after each, and scan shift and
capture, against "Amethyst-NI specification", "Amethyst-NI interface", the
tile RTL and release 1.1's routed tile netlist of run ``release_5``. The timing
figures come from our own session on that tile database at SS in ``func``, with
the tile's constraints as sign-off reads them. Figures marked as estimates
come from the same session with every wire estimated from placement and the
new cells placed at their flops, because the new nets have no extraction. On
the unchanged tile that estimate reads the worst path at +15.4 ps where
sign-off reads +25.1 ps, so it compares forms and does not replace sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - change to the plan
     - covered by
   * - ER-1
     - The buffers are to hang on "the true-polarity reset net nearest to
       the group", and the plan counts 8 tree nets that take one. Only three
       true-polarity nets lie near the table (``net1590``, ``net2769`` and
       ``net2368``), so several buffers share a net. With the 500 ps budget
       the reset reaches them 81, 99 and 140 ps after the tile's pin, which
       leaves 265, 247 and 207 ps before the ``next_tag`` flops' required
       time for the buffer, the gate and their wires. Taken by the place of
       their drivers, all eight groups choose ``net2368``, the latest, which
       goes from 12 to 20 loads. As an estimate this gives +24.2 ps at the
       new reset paths and takes 26.6 ps from the net's own loads (+57.9 to
       +31.3 ps).
     - minor
     - Use one ``BUFx12f_ASAP7_75t_R`` on ``net1590`` for all 160 gates
       (161 cells, ``cells_added`` 161). As an estimate the new reset paths
       keep +90.4 ps and the net's six loads, the load-data gate enables of
       entries 7, 10 and 15, lose 6.2 ps, with no slew or capacitance
       violation. Eight ``BUFx2`` on ``net1590`` give +94.6 ps but cost those
       enables 19.0 ps. No buffer at all fails (-128.6 ps from ``net1590``,
       -139.0 ps from ``net2368``, and 163 or 174 slew and capacitance
       violations), so one buffer is the fewest.
     - sign-off's slack and electrical checks at SS and FF on the changed
       tile
   * - ER-2
     - The timing paragraph names PR-9's worst reset paths
       (``link_flit[53]`` and the gate enables), which are release 1.0's.
       In release 1.1 the reset's worst endpoints are ``after_last[7]`` at
       +27.2 ps, ``link_flit[34]`` at +34.8 ps and the packetizer's entry 6
       gate enable at +38.9 ps, and the tile's worst path runs from
       ``ej_valid`` to the depacketizer's link gate at +25.1 ps. The paths
       through the buffers' source net keep their cells but lose slack
       (ER-1).
     - minor
     - Cite release 1.1's reset endpoints, and give the slack that the
       source net's own loads lose.
     - our session on the ``release_5`` tile, then sign-off's slack check
       on the changed tile
   * - ER-3
     - The test is to be a bench that sign-off runs, failing on release
       1.1's RTL. No port shows the change, because ``next_tag`` is read only
       under ``has_next``, which is reset in both releases. Such a bench must
       therefore read inside the tile, which sign-off's benches may not do,
       and it can't run on the synthesized or routed netlist. An extra bench
       counts for coverage and mutants only, and not at a release. The
       change is then unchecked by the release itself apart from the
       equivalence checks.
     - minor
     - Name ``equiv`` and ``rtl`` as the release's cover. Run the power
       review's payload checks on the patched sources as the ECO's own test,
       since they fail on release 1.1 (32 of 182 registers at the tile,
       256 of 1,530 at the top). A probe bench inside the tile may stay as an
       extra, said to be outside the release.
     - ``make review-tile-payload`` with ``REVIEW_RTL`` on the patched RTL,
       which passed (182 registers known after the 16-cycle reset)
   * - ER-4
     - "There is no per-entry enable net" is not so. Each entry has one
       ``INVx1`` whose output goes only to that entry's five D-pin gates
       (one has a sixth load), and it carries the inverted ``link_here`` of
       the hold term. In the 65 ``OAI22x1`` the flop's ``QN`` enters
       directly, and of the 94 ``AO32x1`` 66 take the flop's own value on
       the three-input term and 28 on the two-input one. The counts 94, 65
       and 1 and the single load on every D net are right.
     - minor
     - Keep the form, and give as its reason that clearing does not depend
       on ``append_tag`` and changes no existing cell.
     - ``equiv`` on the changed tile

We found these sound. All 160 ``next_tag`` flops are ``SDFHx1`` that hold the
true value, since synthesis kept each register's polarity and the flop's own
value returns through an inverter of ``QN`` into the ``AO`` gates or straight
from ``QN`` into the inverting ``OAI22x1``. So ``D = rst_n & D_old`` loads 0 in
reset, ``QN`` reads 1, and every reader sees a next tag of 0, which equals the
patched RTL. The tree has 64 nets, 33 in the true polarity, and the nearest
true ones have 6, 12 and 2 loads as the plan says. Note that the only tree net
with loads inside the table's area (``net2780``) is inverted, so the stage
must pick its source by polarity, and ``equiv`` would fail on a wrong pick.
In a reset in mid-traffic release 1.1 keeps the old links, or takes
``append_tag`` where ``link_here`` is high in the first reset cycle, and the
patched tile clears every field at the first reset edge. ``has_next`` clears
at the same edge and is set again only by ``link_here``, which writes
``next_tag`` at that edge, so ``take_next`` and ``head_here`` see no
difference. In the first cycle after reset ``append`` is 0 and each field
holds 0. In shift every flop takes its scan input as before. In capture, with
``scan_en`` at 0 as in ``func``, a flop loads ``rst_n & D_old``, and at the top
``rst_n`` comes from the reset register, whose shifted value is known. Today
the ``next_tag`` data paths have +178.8 ps at worst (``next_tag[10][3]``),
and the gate costs them about 33 ps as an estimate. Hold through the new gates
is +46.3 ps at FF as an estimate, with the tile's worst hold unchanged. The
reset pin's worst path stays at ``after_last[7]``, so the tile's timing views
should not move for the top. The fill in the table's area covers 274 um of
row against the 54 um that the new cells need, and the decaps there are named
like the fill, so the frozen exception covers them. Release 1.1 has no spare
cells, as the metal-only paragraph says.

We ran no ECO stage, no sign-off check on a changed tile, no equivalence proof
and no netlist simulation. Setup at FF and the ``capture`` and ``shift`` modes
were not timed, and the forms in ER-1 were timed only with estimated wires and
without a look at routing room for a 160-pin net. The reset in mid-traffic was
worked from the RTL and not simulated, and the top's payload check was not run
on the patched sources.

Release 1.3 review
==================

Release 1.3 builds both levels again from ``rtl/`` (release 1.2's RTL, ECO 1
folded in), with groups of spare cells for metal-only changes and with the
clock balanced across the hierarchy. We reviewed the plan of commit ba8085a
(specification, Spare cells, and Clocks and modes, Clock balance across the
hierarchy) against the rest of the specification, "Amethyst-NI interface",
the flow scripts and release 1.2's routed layouts of run ``release_6``. No 1.3
layout exists yet, so every layout figure below comes from release 1.2 and
says so.

What we ran
-----------

* Synthesis of ``rtl/`` with the tile's synthesis script
  (``tools/synth_ni_tile.tcl``, the sources in the Makefile's order), then
  ``flow/ni_tile/outline.tcl`` on that netlist in OpenROAD. Synthesis gives
  16,265 cells, as in ``release_6``'s synthesis of the patched RTL.
* ``scripts/review_r13_spare_reach.tcl`` on release 1.2's routed tile and top
  DEFs. It follows each level's reset from ``rst_n`` (tile) or the reset
  register's output (top) through buffers and inverters, keeps each net's
  polarity, and gives the nearest pin of each polarity to the 25 planned group
  centres of the tile and to the centroids of the table, the counters and the
  top's units.
* ``scripts/review_r13_lockup_hold.tcl``, a flat session in ``sta`` on release
  1.2's routed netlists with the flow's extraction, as ``make flat-timing``
  loads them, in ``shift`` at FF, ``func`` at FF and ``func`` at SS. It gives
  the worst setup and hold into and out of each lockup latch, the worst setup
  and hold through each tile's ``core_req_*`` pins and the hold from each
  ``scan_in`` port.
* ``scripts/review_r13_spare_trial.tcl``, which adds the 25 planned groups to
  release 1.2's routed tile DEF (cells at their grid centres without
  legalizing, every input on the group's tie, the flop on the clock leaf and
  ``scan_en`` net of the nearest flop and put into the chain after it), and then
  ``signoff run --only structure,equiv,rtl`` on that DEF with a scratch copy of
  the tile's configuration, against the synthesis above and ``rtl/``. With
  ``REVIEW_BAD`` set, the same script also wires one register's D to a spare AND
  gate, which the checks must refuse.
* We read release 1.2's IR report, skew logs and flat timing logs, and the
  sign-off reports of ``release_6``.

We ran no layout flow, no scan simulation, no LVS and no IR analysis with
spares, and neither the project's placed-netlist equivalence nor its RTL
proof.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - case and finding
     - severity
     - change to the plan
     - covered by
   * - R13-1
     - A metal-only change needs a flop with reset beside the tracking table,
       the thread counters or the crossbar. Reach holds. In the tile every
       point is within 15.3 um of a grid centre (half of 15.336 um each way)
       and within 16.7 um of every cell of that group, and at the top the
       cover gives 25 um. Clock and scan need no base-layer change, since the
       spare flop is on a clock leaf and in a chain. The reset is the problem.
       In release 1.2's tile the reset tree has 66 nets, 35 of them in the
       true polarity, and the western part of the tile has none of their pins. From the group
       centres of the two western columns (x = 8.7 and 24.1 um), the nearest
       true-polarity pin is 19.5 to 60.9 um away, and an inverted one 19.8 to
       67.4 um. In the middle column it is 5.0 to 30.3 um, and in the two
       eastern columns at most 14.9 um. The table's registers have their
       centroid at (42.1, 18.4) um, 19.3 um from the nearest true net, and that
       net is the ECO's ``next_tag_reset``, which release 1.3 will not have.
       The counters at (71.0, 64.4) um are 1.5 um from ``net1388`` (44 loads).
       At the top the crossbar's port registers (centroid (47.3, 78.2) um)
       are 2.2 um from ``net8771`` (21 loads), and the corner buffers, the
       link registers and the handler are 1.0, 9.5 and 1.2 um from a true net.
       The tile's reset has +27.2 ps at its worst endpoint (ER-2), and a new
       branch of 40 to 60 um has not been timed. One group makes exactly one
       flop with reset and enable: NOR2 of ``en`` and ``QN`` for the hold
       term, AO21 for the select, AND2 for the reset and an inverter for a true
       output.
     - minor
     - Say that in the tile the reset may lie 20 to 60 um from a western
       group, so the change brings it through the group's BUFx4, and that an
       inverted reset net serves through the NOR2. ``make spares`` should
       list each group's nearest reset pin of each polarity, with its
       distance.
     - the first placed 1.3 tile, with ``scripts/review_r13_spare_reach.tcl``
       (release 1.2 figures in the finding)
   * - R13-2
     - A spare flop in shift and capture. The tile's stitch takes every
       ``SDFH*`` cell (``flow/ni_tile/scan_stitch.tcl``), so the spares join
       the chains, and the reorder by leaf (``scan_leaf_order.tcl``) puts each
       spare among the flops of its own leaf, nearest neighbour first. Its
       ``QN`` to next ``SI`` link is then like any other link, which the hold
       repair covers. In release 1.2 the worst hold in shift at FF is 11.2 ps,
       on such a link in a tile. The scan benches take the chain lengths from
       the chain lists (``+length<N>`` in the tile, ``+top``, ``+latch`` and
       ``+tile`` at the top), so the locked benches need no change for longer
       chains. In capture the spare loads 0, and the top's scan bench does not
       predict captured values. The plan holds.
     - none
     - none
     - ``make tile-scan`` and ``make top-scan`` on the first routed 1.3
       layouts (not run here)
   * - R13-3
     - Spares at the IR map's worst spot. Release 1.2's worst VDD instance is
       ``clkbuf_7_0__f_clk`` at (64.53, 79.65) um, 1.03% at 1.25 times the
       virus power, and the worst VSS instance is ``output2500`` at (50.19,
       75.06) um, 0.92%. Both lie in the corner block beside the crossbar. The
       top alone drops 0.82% at the virus power against its share of 1.9%,
       and the tile 0.11% against 0.5%. Groups there leak and draw nothing
       else, because their inputs are tied. Each spare flop adds one clock
       pin (106 to the top's 7,496 registers, 25 to the tile's 6,217). A used
       spare switches like the logic that it replaces, a few cells against
       the top's 13.9 mW of its own. The plan holds.
     - none
     - none
     - ``make ir-map`` on the first routed 1.3 layouts
   * - R13-4
     - Equivalence and LVS with unloaded outputs, tied inputs and an extra
       scan flop. On release 1.2's tile with the 25 groups added, sign-off's
       ``structure`` passes 7 of 7 items with the same listed constant outputs
       (28) and unread inputs (54) as in ``release_6``, so unloaded spare
       outputs and tie nets are not flagged. ``equiv`` and ``rtl`` pass 5 of 5
       items each, compared with ``scan_en`` at 0 as the ``[[inserted]]``
       entry holds it, so the extra flop, whose ``QN`` only feeds a scan
       input, is accepted. With one register's D on a spare AND gate both
       checks must fail (see the note below the table). LVS was not run. The
       ASAP7 check traces metal to the cells' pins, where a tie net and an
       unloaded output are ordinary nets, so we expect it to pass. The
       project's own proofs (the placed netlist against the synthesis words
       file, and the RTL proof) were not run with spares.
     - none
     - Add to the plan that the ``[[inserted]]`` entry covers the spare flops
       and that no ``[[allow]]`` entry is needed.
     - run ``r13_trial`` (below); the equivalence proofs and LVS on the first
       placed and routed 1.3 tile
   * - R13-5
     - The names. The first trial named the TIELOx1 of group 0 ``spare_0_tie``,
       after its role, and its net ``spare_0_tie`` as the plan gives it.
       Sign-off's netlist reading then stopped all three checks: "Cannot add
       cell ``\spare_0_tie`` because a signal with the same name was already
       created". The plan's ``spare_<group>_<cell>`` allows that name.
     - minor
     - Give each cell's name in full (``spare_<group>_flop``, ``_and``,
       ``_nand``, ``_nor``, ``_ao``, ``_oa``, ``_inv0``, ``_inv1``, ``_buf``,
       ``_tielo``) and say that no cell has the name of a net.
     - run ``r13_trial``, first form
   * - R13-6
     - The tile's utilization against the frozen outline. 58.4% is release
       1.1's netlist plus the spares. Release 1.2's floorplan log reads
       "16352 cells, 6217 flops to swap, 3362.5 um2 of cells and 41.4 of taps
       ... 57.9% utilization", and that is release 1.1's RTL, since 1.2 was an
       ECO on the routed tile. The outline script on the synthesis of
       ``rtl/`` reads "16265 cells, 6217 flops to swap, 3336.4 um2 of cells
       and 41.4 of taps ... 57.4% utilization". The group is 3.996 um of row
       and 1.079 um2 in the kit's LEF (1.35 + 4 x 0.324 + 2 x 0.378 + 2 x 0.216
       + 0.162 um), so 25 groups add 26.97 um2, 0.46 points, and the 1.3 tile
       fills the frozen core to 57.9%. The one-point check then has 1.1
       points of room. The outline script counts only the netlist's cells at
       the floorplan, and the hook adds the spares at placement, so the script
       must add them itself. Release 1.2 placed at 60% ("Design area 3540 um^2
       60% utilization"), so about 60.5% is expected with spares, inside the
       layout check's 56% to 62%. The RTL freeze section's 58.0% for the
       folded RTL is also not what its synthesis gives.
     - minor
     - Use 57.4% without and 57.9% with the spares, make
       ``flow/ni_tile/outline.tcl`` add 25 groups' area before its one-point
       check, and correct the 58.0% of the RTL freeze section.
     - the outline line of the first 1.3 floorplan log
   * - R13-7
     - Step 3 on the lockup latches. The plan says that a tile flop launches
       into each latch at 663 ps or later. It is the other way round. The
       stitch runs ``scan_in`` through the top's segment, a latch and then two
       tile chains to ``scan_out`` (``flow/amethyst_ni/scan_stitch.tcl``), and
       in release 1.2 every latch's D comes from a top register (for example
       ``g_injection[6].u_buffer.link_credit`` into ``scan_lockup_12``). Hold
       into the latches is 23.3 ps (``scan_lockup_12``) to 43.7 ps at FF, the
       same in ``shift`` and ``func``, and 65.4 to 113.0 ps at SS. From each
       latch to the first flop of its tile, hold is 5,051 to 5,313 ps in
       ``shift`` at FF, half of the shift period, and 522 to 785 ps in
       ``func``. So only the paths into the latches limit a later latch
       clock. Keeping the ECO stage's margin of 10.2 ps, a latch can take
       23.3 - 10.2 = 13.1 ps at FF before hold repair is needed. One BUFx2
       (about 10 ps at FF) fits and two do not. At FF the earliest clock pin
       in release 1.2 is a top register (``g_port[0].u_injection.mesh_flit[36]``
       at 344.3 ps), not a latch, and the skew at FF is 61.3 ps.
     - major
     - Base step 3 on the top register that launches into each latch. Allow
       at most one BUFx2 per latch, or let the stage's hold repair take the
       latch D paths and say so. Check hold at FF in both ``shift`` and
       ``func``, since the paths are the same.
     - our flat session at FF and SS on ``release_6``, then the stage's own
       hold check
   * - R13-8
     - Raising a tile, and the setup into ``u_tile*/core_req_*``. A tile pin
       buffer costs about 20 ps of hold at FF on every core input of that
       tile. Today the hold through ``core_req_*`` at FF is, per tile 0 to 7,
       14.9, 19.8, 20.0, 30.1, 14.5, 15.7, 17.4 and 17.4 ps in ``shift``, and
       20.9, 25.9, 25.4, 35.7, 20.5, 16.5, 18.3 and 18.4 ps in ``func``. A
       raised tile 7 would read about -2.6 ps, and every core input of a raised
       tile below 30.4 ps today falls below the ECO margin of 10.2 ps. How
       many those are was not counted. Setup through ``core_req_*`` at SS is
       61.1, 43.3, 53.7, 40.2, 51.9, 48.7, 54.3 and 56.7 ps, and a raise only
       adds to it. The plan does not treat the paths that a raised tile
       launches. They lose the raise at SS, 40 ps. These are the links into
       the corner, ``cfg_error`` into the configuration (+61.4 ps from tile 4
       in release 1.2) and the core responses to the block's ports. Which
       tiles get raised is also not settled. "Clocks and modes" still
       raises a tile more than 20 ps ahead of the top's mean, and step 2
       raises one more than 60 ps before the latest group. With release 1.2's
       means (tile 7 672.6, tile 3 676.2, tile 0 680.1 ps at SS) and a latest
       group near 735 to 739.5 ps, the threshold of step 2 lies at 675 to
       680 ps, within a few ps of three tiles.
     - major
     - Keep one rule for the tiles and remove the other paragraph. Count the
       core inputs that a raised tile leaves below the margin and the hold
       buffers they take on the top's core wires. Time the tile's outgoing
       paths at SS before the stage keeps a raise.
     - our flat session at FF and SS on ``release_6`` (figures), then the
       stage's own checks and ``make flat-timing`` on 1.3
   * - R13-9
     - The skew arithmetic and the 80 ps aim. The table gives the top's
       registers up to 737.4 ps, the maximum on the top's region line of
       release 1.2's skew log at SS. The text's 739.5 ps is the latest ``clk``
       pin of the same log (``g_injection[2].u_buffer.g_entry[1].request[55]``),
       which is also a top register. The log does not say why the two
       differ, and the text uses both. With
       the latest group's mean near 735 ps, a latch at 642.6 ps is about 92 ps
       early. The rule then adds a BUFx2 in each of two rounds, 40 ps at SS
       and 20 ps at FF, which is more than step 3 reasons about and more than
       the 13.1 ps of R13-7. With the latches alone raised, release 1.2 reads
       83.8 ps, above the aim. The aim therefore rests on raising the top's
       early leaves, which the plan does not count (leaves, registers and
       hold at FF, where the top's worst hold is 15.3 ps today). A raised leaf
       also moves the mean of the top's registers, and every port budget
       counts from that mean.
     - minor
     - Give the number of leaves, latches and tiles that release 1.2's
       figures would raise, with each one's hold at FF. Keep 80 ps as an aim
       and 100 ps as the limit. The aim is not a target, and missing it
       fails nothing.
     - ``make skew`` on the first routed 1.3 top
   * - R13-10
     - The share of 1% to 3% at the top. The table's 2.5% counts taps in the
       placed cells (1,060 of about 42,300). The reach rule of the same
       paragraph leaves taps out. Without taps, release 1.2's top has 30,745
       placed cells, and 1,060 of 31,805 is 3.3%, above the range. In the
       tile it is 250 of 20,132 (1.2%) either way. The block's count stays
       far below its limit (208,275 + 8 x 250 + 1,060 = 211,335 of 224,000).
     - minor
     - Say that taps count in the share's denominator, or cover the top with
       fewer groups.
     - ``make spares`` on the first routed 1.3 top
   * - R13-11
     - The top's cover at 23 um. A group reaches 1.1 um across and 0.27 um up
       from its centre, so 23 + 1.1 + 0.27 = 24.37 um leaves 0.63 um before
       the 25 um rule fails. The hook puts a group at the nearest free sites
       to its planned centre. In the 8 um margins and the 11.4 um channels,
       with taps every 25 um and the port buffers at the edges, a move of more
       than 0.63 um can happen, and the cover's worst sites then fail the
       rule.
     - minor
     - Make the cover use 22 um, or have the hook fail when it moves a group
       by more than 0.6 um.
     - ``make spares`` on the first placed 1.3 top
   * - R13-12
     - The group's contents and the hook. AO21 (``A1 & A2 | B``) and OA21 make
       no 2:1 select with an inverter alone. The second product term needs
       another gate (the NOR2 or the AND2), as in R13-1. The flop is not
       ``dont_touch``, so repair may size it. A larger flop is wider and its
       fixed place then overlaps its neighbour. The hook runs after the tile's
       scan swap, which leaves it alone, and before the first global
       placement, after which the stitch takes it. That order is right. The
       group's tie drives 16 inputs, which a tie cell can.
     - minor
     - Correct the table's "used for" column, and check the spare flops'
       masters at the end of the flow or keep their size fixed.
     - ``make spares`` (masters and places)

Run ``r13_trial`` is the trial of R13-4 and R13-5, in two forms. Its bad form
wires ``u_tracking_table.valid[3]``'s D to group 0's AND gate. There ``equiv``
fails with "15 of 6506 registers' next states differ from the synthesised
netlist" and ``rtl`` with "1 of 6242 registers' next states differ from the
RTL: u_tracking_table.valid[3]", while ``structure`` still passes. So the
equivalence checks do see the spares, and they pass the good form because no
output or register depends on a spare. The equivalence checks took 36 s each
on the good form, against 385 and 206 s in ``release_6``. That is consistent
with the cells being pruned as unobserved, but we did not look into it.

Several figures come from release 1.2's layouts, and these can move in 1.3.
They are the reset tree's places (R13-1), the hold and setup slack (R13-7 and
R13-8), the means that decide which sinks are raised (R13-8, R13-9) and the
placed cell counts (R13-10). The first placed and routed 1.3 layouts settle
them. We did not run the ECO stage of step 2, the spare hook, the cover
script, ``make spares``, a scan simulation with spares, LVS with spares or
the IR map with spares, because none of them exists yet or none has a 1.3
layout to run on.

Resolution
----------

The plan was changed as follows before the first layout of release 1.3, and
the first layouts then changed it once more (R13-2 below).

* R13-1: the specification (Spare cells) says how far the reset lies from the
  western groups and that a change there brings it through the group's BUFx4.
  ``make spares`` does not list the nearest reset pins; the review's script
  does.
* R13-2: the plan held for scan, but the first placed tile of release 1.3
  showed what clocked spare flops cost: its tree had 675 buffers with them and
  564 without (a trial with no spares at all), 0.27 mW at the virus, and the
  first top had about 200 clock buffers and 3,900 hold buffers more than
  release 1.2, from the 120 spread flops on the tree and their scan links
  across the margins. The spare flops are therefore tied off like every other
  spare input and stand outside the chains, which the specification lists with
  that reason.
* R13-4: the specification says that no ``[[allow]]`` entry is needed, since
  no spare drives anything.
* R13-5: the tie's net is ``spare_<group>_low``, and the cells keep their
  kinds as names.
* R13-6: the outline script adds the groups' area before its one-point check,
  and the specification gives 57.4% and 57.9%. The first 1.3 floorplan log
  reads "3363.4 um2 of cells with 27.0 of spares, 41.4 of taps ... 57.9%
  utilization".
* R13-7 to R13-9: the clock plan was rewritten (specification, Clock balance
  across the hierarchy) to the ECO stage that was tried on release 1.2's top
  ("amethyst_ni: clock balance across the hierarchy"): one latch buffer at
  most and only where hold into the latch keeps the margin, one rule for the
  tiles, a fixed reference, and the port delays counted again from the new
  mean.
* R13-10: the share counts taps, as ``make cells`` does, and the
  specification says so.
* R13-11: the cover uses 21.5 um, and the hook stops on a group that it moves
  more than 1.8 um.
* R13-12: the table's select needs the NOR2, and no repair can resize a spare
  flop, since the flow bars every ``SDF*`` master from repair; ``make spares``
  reads the masters.

The release run ``release_7`` then settled the points that the review left to
the first layout: sign-off's ``structure``, ``equiv``, ``rtl`` and ``lvs`` pass
at both levels with the spares and no entry for them (R13-4), the scan shift
simulations pass through the chains without the spare flops (R13-2), the tile
fills its core to 57.9% at the floorplan (R13-6), every logic cell lies within
16.2 um of a group in the tile and 23.1 um at the top (R13-11), and the
combined IR drop is 1.11% VDD and 1.01% VSS at 1.25 times the virus, within
0.1 point of release 1.2 (R13-3). The clock stage raised every tile twice and
kept all six latch buffers, with hold at sign-off +14.9 ps (R13-7, R13-8).

Release 1.4 review
==================

Release 1.4 makes ECO 2 in metal only on release 1.3's routed layouts. The
plan is the specification's ECO 2 section as of commit 5e7752d, with the
interface's new rules (commit a94466f), ``eco/rtl.patch`` and the edit scripts
under ``flow/eco2``. We read it against the interface and release 1.3's routed
netlists and DEFs, and against trial layouts of the edit.

What we ran
-----------

* A reader of the release 1.3 and edited netlists that takes each cell's
  function from the kit's Liberty files and builds the changed cones back to
  register outputs and ports, and z3 on each cone against the patched RTL,
  with every register output free, so that each result holds for all register
  values. Each proof was made to fail once: the release 1.3 netlist against
  the patched RTL, a specification that also counts release acknowledgments,
  and owner comparisons without the thread, the node or the tile. These were
  scratch scripts and are not kept.
* Netlist and DEF comparisons of the trial layouts against release 1.3's, the
  reach of the spare groups without the used ones, and a timing session at FF
  with the flow's constraints and extraction before and after the edit (not
  sign-off).
* Sign-off's drc check on the trial tile with ``--seed 22``, and the same
  draw on release 1.3's tile.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - case and finding
     - severity
     - change to the plan
     - covered by
   * - R14-1
     - DRC windows. Sign-off reads a sample of windows. In the tile,
       window 57 (x 49.3 to 59.1, y 69.0 to 78.8 um) holds group 23 and
       new wires of twelve touched nets, and the default draw never reads
       it, nor did any of release 1.3's five draws. At the top no DRC of
       the edited layout had been run.
     - medium
     - The ECO's DRC record names the windows that hold rerouted nets and
       shows each read: tile windows 53 to 57 (default draw and seed 22),
       and the top's window around group 26.
     - sign-off drc, default draw and further seeds (record "ECO 2 in
       metal only")
   * - R14-2
     - Six new markers of the stock rule M4.S.5 (parallel run under 44
       nm) at the edit, four in window 55 at group 18 (824 to 828) and
       two in window 57 at group 23 (806 to 808, seed 22). Sign-off does
       not judge the rule, which stock blocks break as well.
     - low
     - Recorded, not rerouted.
     - record "ECO 2 in metal only"
   * - R14-3
     - Spare reach at the top after the edit. Group 26 is no longer
       complete, and 476 logic cells of the handler's neighbourhood lie
       more than 25 um from a complete group (worst 33.5 um). The tile
       keeps its reach (23.7 um).
     - medium
     - The specification and README give the reach after the edit, and
       what group 26 still holds.
     - make spares
   * - R14-4
     - Frozen layers. The plan said M5 to M9 and V4 to V8 at both levels
       while the tile's configuration holds M6 and V5 up, and nothing
       held the tile's V4 change to the one planned cut. A route with
       another seed could add a second VIA45 and pass.
     - medium
     - The plan states the tile's layers, and ``make mask-diff`` fails on
       more than one changed V4 shape.
     - make mask-diff (fails with a bound of 0 on the planned cut)
   * - R14-5
     - The figures of the new nets and the three via trials had no run
       record.
     - medium
     - Record added.
     - record "ECO 2 in metal only", runs table
   * - R14-6
     - The top's edited layout had only the frozen check, and the ECO
       tile's views were not committed, so ``[[rebuilt]]`` could not
       pass.
     - medium
     - Views committed, whole sign-off of both ECO configurations.
     - sign-off of both ECO configurations
   * - R14-7
     - Twelve touched tile nets are scan links (QN to SI): the QN nets of
       ``head_release_done[0:7]``, ``head_load``, ``head_acquire``,
       ``head_match`` and ``head_status[1]``. ``_06008_`` lost all its
       wires and was routed again. At the top ``_05967_`` (``stage[17]``
       to ``mesh_flit[127]``'s SI) lost a branch. The chain order is
       unchanged.
     - low
     - The plan lists these links. Their hold in shift at FF is sign-
       off's slack check.
     - sign-off slack, shift at FF, both levels
   * - R14-8
     - Testability. ``spare_26_ao21`` has both A inputs on one net, so a
       stuck-at-1 on one of them alone cannot be seen, and the tied
       inputs (``spare_18_oa21/A2``, ``spare_23_oa21/A2``,
       ``spare_18_ao21/B``, ``_25814_/D``) cannot be tested for stuck-
       at-0.
     - low
     - The plan says so.
     - none (no ATPG in the project)
   * - R14-9
     - Masks. M1 is unchanged at both levels. The block holds eight tile
       copies, so its own V4 mask changes with the tile's. The
       integration notes said nothing of release 1.4.
     - low
     - Re-spin lists corrected (tile M2 to M4 and V1 to V4, top M2 to M4
       and V1 to V3, block M2 to M4 and V1 to V4), integration notes
       added.
     - make mask-diff
   * - R14-10
     - A store that reaches the handler is answered with a store
       acknowledgment with error and counted in LOCK_ERRORS. With ECO 2
       the tile counts it again in TILE_ERRORS, which the interface did
       not say.
     - low
     - The interface says that such a store counts in both.
     - interface only
   * - R14-11
     - "The pulse follows the response's head cycle by one cycle" is
       ambiguous when a stray response stalls in the head behind an
       acquire result. The groups stand in the fourth of five columns,
       not the middle one.
     - low
     - Reworded: one cycle after the cycle in which the response leaves
       the head.
     - tile ECO 2 bench, store error behind a waiting acquire result
   * - R14-12
     - The case "store errors on all eight tiles in one ``clk`` cycle"
       cannot be driven from the ports: two ejection ports deliver two
       flits a cycle, and holding eight heads for one common cycle needs
       about four. Reasoned, not tried. The top bench puts the eight
       errors on two tiles a cycle over four cycles and checks the count,
       the clearing write and saturation.
     - low
     - None. The counter adds up to eight pulses a cycle, which ECO 2
       does not change.
     - top ECO 2 bench, counters and saturation

Cases that hold: the tile's register input equals the patched RTL for every
value of its 31 leaves. At the top ``!msg[0]`` enters ``net10652``'s cone only
through ``_25814_/D``, ``_16372_`` is the error bit and ``_16156_`` the inverted
fail bit of all six queue entries and ``lock_error``, the 416 lock-entry bits
are unchanged, and the 12 queue status bits and ``lock_error`` match the
patched RTL. The owner's thread and tile numbers on another node, another
thread of the same tile and the same thread number on another tile get fail.
A self-acquire outside the region is still an error. Against its own release
on the other port there is no bypass hazard, because the stage reads the table
after the previous request's write. A dropped response and a store error in
consecutive cycles give two pulses in either order, and the top counts both.
The clearing write and saturation logic of the counters is unchanged. Only
the pins that the plan names change, no cell moves, the fill is identical, no
cell loses its last load, and no new or rerouted wire lies over either IR hot
spot (the nearest, ``_16155_``, is 18.1 um from the VSS spot).

The test patch
--------------

The locked benches, the reference model and the protocol model encode both
old behaviours in these places, and ``eco/tests.patch`` changes each
expectation and nothing else (record "ECO 2 benches").

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 24

   * - hunk
     - file, place
     - change
     - interface rule
   * - 1
     - ``model/ni_ref_pkg.sv``, lock service
     - the owner's acquire returns error and counts, another holder still
       gets fail
     - Synchronization handler, owner row
   * - 2
     - ``model/ni_ref_pkg.sv``, tile responses
     - a matched store acknowledgment with error expects one
       ``cfg_error`` pulse
     - Tile errors
   * - 3
     - ``tb/amethyst_ni_tb.sv``, lock table model
     - an owner's acquire expects error
     - Synchronization handler, Where requests meet
   * - 4
     - ``tb/amethyst_ni_tb.sv``, register model
     - a store acknowledgment with error adds one to the expected
       TILE_ERRORS
     - Error counters
   * - 5
     - ``tb/amethyst_ni_tb.sv``, lock test
     - the owner's second acquire expects error, not fail
     - Where requests meet
   * - 6
     - ``tb/amethyst_ni_eco_tb.sv``, bench handler
     - an acquire of a held word is answered error
     - Synchronization handler
   * - 7
     - ``tests/amethyst_ni_order_tb.sv``, bench handler
     - the same
     - Synchronization handler
   * - 8
     - ``tests/ni_tile_fields_tb.sv``, bench handler
     - the same
     - Synchronization handler
   * - 9
     - ``formal/ni_messages.m``, handler
     - held lock and owner match give error, otherwise fail
     - Synchronization handler

``tests/cases/`` needs no hunk, since no case has a thread acquire a lock that
it holds. Hunk 4 is reached but never judged, because the locked top bench's
lock test ends before its last counter reads complete.

The held-back entry
-------------------

The same release settled the entry-31 question (record "ni_tile: a load in the
held-back entry 31"): a request can take the last free entry one edge after a
release grant took the held-back one, from reset. The exact fix and a
one-gate metal fix both make the locked tile bench's ``entries`` run fail its
completeness check, so neither joins ECO 2 (specification, ECO 2, The held-back
entry), and the tests stay in as a listed miss.

Resolution
----------

R14-1, R14-2 and R14-5 went into the record of the edit, R14-3, R14-4, R14-7,
R14-8 and R14-9 into the specification's ECO 2 section, and R14-10 and R14-11
into the interface. ``make mask-diff`` now fails when the tile's V4 mask
differs in more than the one planned cut (R14-4), and it was seen to fail with
a bound of 0. The ECO tile's views are committed and both ECO configurations
are signed off whole (R14-6).

The release run ``release_8`` then signed off both ECO configurations with
SIGNOFF PASS, frozen layers and cell goals included, equiv and rtl against
the patched RTL, and the hold of every touched scan link within sign-off's
slack check in shift (R14-7). Its DRC of the changed shapes is in
``runs/release_8.rst`` (R14-1).

Release 1.5 review
==================

Release 1.5 changes ``resource_ok`` in ``ni_tile_request_port.sv`` so that the
ready bits count a release grant of the same cycle (commit 954f584). The plan
is the specification's section "Release 1.5: the held-back entry" as of commit
9a83416. We read it against "Amethyst-NI interface" (Handshake, the resource
rule, the row "A release grant when the tracking table or injection queue is
otherwise full" of Where requests meet, Throughput and latency, Reset and the
scan ports) and against the RTL of the request port and the thread counters,
and worked the cases below through both.

What we ran
-----------

* ``make grant-cases``, a new tile bench (``tests/ni_tile_grant_cases_tb.sv``)
  with the reference model on every port. It drives random loads, stores,
  acquires and releases of all eight threads and checks every cycle that a
  load or store leaves one entry and one slot held back beyond the request
  that a ready bit may still let in, unless a grant took them in that cycle
  or the one before, that an acquire leaves the same, and that a release that
  is due and not granted lacks an entry or slot that an earlier grant took.
  It also counts the cycles in which the grant term alone holds the ready
  bits low. Test ``full`` keeps the table full with answers 40 to 90 cycles
  late, ``queue`` makes the injection queue the bound with credits 3 to 14
  cycles late, and ``reset`` puts 30 resets of the minimum length at grants.
  Every run takes well under a second.
* The same runs on four faulty copies, each of which must fail the run aimed
  at it: release 1.4's request port (the fix's patch reversed), the fix
  without its slot term, an acquire sent without its free-entry test, and
  ready bits that are not held low in reset. A fifth copy, in which a grant
  wins over the reset of ``release_outstanding``, was run by hand and is
  not kept (R15-5).

The bench reads the request port's resource terms inside the tile, so it runs
on the RTL only. It is not in the sign-off configurations, and the netlists
and mutants were not run with it. No proof, synthesis or timing run was made
for this review.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - case and finding
     - severity
     - change to the plan
     - covered by
   * - R15-1
     - A grant and an acquire due in one cycle at one free entry. An
       acquire needs three free entries plus one when a ready bit is out,
       so it never takes the held-back entry, and in a cycle with a grant
       it waits for the next cycle without one. The RTL meets the row for a
       grant at a full table. The interface still says that the entry and
       slot are held back "for the sync slots", although only a grant may
       use them, and Where requests meet has no row for a grant and an
       acquire due in one cycle.
     - minor
     - The interface should say that the pair is held back for release
       grants, and add the row (grant first, the acquire in a later cycle).
       No RTL change.
     - ``full`` seeds 1 and 2 pass with 11 and 12 grants at the last free
       entry while an acquire waited, and 44 and 45 over a ready acquire.
       The acquire copy fails ``full`` seed 1 on acquires into the
       held-back pair, and the tile's own assertion then stops it.
   * - R15-2
     - Two grants in consecutive cycles with ready bits out. The first
       grant is counted in the ready bits of the next cycle, so the second
       finds the held-back entry restored. A request taken at the second
       grant's edge may then take the last entry, which the interface
       allows, and a third grant waits.
     - none
     - None.
     - ``full`` seeds 1 and 2 (13 and 17 such pairs), and the entry-31
       bench's edge test. Release 1.4's port fails ``full`` seed 1 on loads
       and stores in the held-back entry.
   * - R15-3
     - A grant when the injection queue, not the table, is nearly full.
       The slot term of the fix had been neither simulated nor proved
       (record "ni_tile: a load in the held-back entry 31", Open and
       unchecked), and the induction covers entries only. Release 1.4
       broke the row on the slot side as well. Its ``queue`` run takes the
       held-back slot ten times and grants four releases late.
     - minor
     - No RTL change, since the fix's slot term holds. The specification's
       Proofs and tests should say that slots are covered by simulation
       only.
     - ``queue`` seeds 3 and 4 pass on ``rtl/`` with 105 and 97 grants at
       which the slot sum alone sat on its old bound. Release 1.4's port
       and the copy without the slot term both fail seed 3.
   * - R15-4
     - Scan capture with a grant pending. The RTL has no scan logic of its
       own, and ``scan_en`` only opens the clock gates. Capture is
       launch-on-capture at speed with ``scan_en`` low, so a capture cycle
       is one functional cycle on the shifted-in state, and the new path
       from ``|grant`` to the ready flops is a capture path at 943 ps too.
       The specification's Cone and timing path names only the setup slack
       at SS in functional mode.
     - minor
     - The release record should give the path's slack in capture as well
       as in functional mode. Sign-off's slack check covers every mode.
     - Reasoned only. The chains exist only in the netlist, so no RTL run
       can show it.
   * - R15-5
     - A reset during a grant. The reset wins over the grant in every
       register that the grant writes, and from the second reset edge on no
       release is parked, so the grant leaves no trace however its registers
       give priority. At the first edge after the reset every ready bit is
       out, and a request offered in that cycle is taken and completes.
     - none
     - None. The minimum length of 16 cycles also covers a register in
       which a grant would win over the reset. The copy in which it does
       for ``release_outstanding`` passed all three tests (one seed each).
     - ``reset`` seed 5, ten resets each at the grant's edge and one and
       two edges after it. The copy with ready bits out in reset fails it.
   * - R15-6
     - The rate at a nearly full table. What the core sees says that the
       rate at three or more free entries and slots is unchanged. That
       holds only after the pending issue and the request that a ready bit
       may let in are counted. In raw free counts the grant term lowered
       the ready bits in 116 and 87 cycles of the two ``full`` runs (59 and
       41 of them with three or more free entries and slots), and in 103
       and 96 of the two ``queue`` runs, all of them with three or more.
       Such cycles occurred with up to 5 free entries or 8 free slots in
       the grant's cycle. Over six seeds the closed-loop runs take 0.3276
       requests per cycle in ``full`` after the fix and 0.3285 before, and
       0.2141 and 0.2148 in ``queue``. The rates that the interface
       requires are for loads or stores alone and do not change.
     - minor
     - The specification's sentence should give the condition in terms of
       the sums, as record "ni_tile: request rate before and after the
       release 1.5 fix" finds too. No RTL change.
     - ``full`` and ``queue`` counts (one cycle is lost for about one grant
       in eight in ``full``, one in five in ``queue``). The runs of each
       seed part after the first lost cycle, so the rates are a guide only.
   * - R15-7
     - An acquire waiting for resources while other threads load and store
       (not from the fix). An acquire needs one entry and two slots more
       than a load or store, so at a nearly full table the ready bits let
       other threads in while it waits. Up to 29 loads and stores issued
       past one waiting acquire, which waited up to 74 cycles. The
       interface promises nothing on how long an acquire waits.
     - minor
     - The interface should say that an acquire can wait behind other
       threads' loads and stores while the table or queue is nearly full.
     - ``full``, ``queue`` and ``reset`` counts (longest wait and loads
       and stores past it)
   * - R15-8
     - The timing of the new path. The specification says that the release
       record names the worst slack through the cone. No synthesis or timing
       of the fixed RTL was in the plan's evidence apart from the cell count.
     - minor
     - Settled by the release run.
     - ``make ready-path`` in run ``release_9``: +49.4 ps into the ready flops at SS (from a
       tracking entry's owner field through the free-entry sums) and +162.2 ps from the thread
       counters through a grant; sign-off's setup slack is +19.0 ps at the tile in every mode

Cases that hold: with the fix, no load, store or acquire took the held-back
entry or slot in any of the five runs, and no release was granted later than
the held-back pair allowed. The reference model found no ordering, data or
response error in any run on ``rtl/``, nor in the runs of release 1.4's port,
the copy without the slot term and the copy with ready bits out in reset. The bench's late-grant
check never fired on release 1.4's port in ``full`` (six seeds), so it does
not replace the entry-31 bench's check of grant timing on the entry side.

The entries run
---------------

With the fix the locked tile bench's ``entries`` run (seed 7) failed its
completeness check, because no release ever took entry 5. The table fills as
far as before. A release is granted in the cycle in which its thread's store
is answered, and that store's entry is freed only at the end of the cycle, so
a release never takes its own thread's entry. With release 1.4's request port
one grant waited a cycle, the later grants trailed their answers, and thread
5's grant found entry 5 already free. With the fix no grant waits, entry 5 is
freed last with no grant after it, and no release reaches it (record
"ni_tile: the entries run after the release 1.5 fix").

Only the run's stimulus changes. Every check statement of
``tb/ni_tile_tb.sv`` and every other test's stimulus are as at release 1.4
(39d3266). The diff has two hunks, both in ``test_entries``:

====  ===========================================  ============================================
hunk  what it changes                              why it is needed
====  ===========================================  ============================================
1     declares the queue ``highest``               holds the one tag that is let go first
2     before the answers that free threads 0 to    the last low entry to be freed must be free
      5 for their grants, pops the highest of      before another thread's grant, or no release
      those tags and lets it go alone, then the    reaches it
      other five as before
====  ===========================================  ============================================

``make entries-bench`` runs the changed run on ``rtl/`` at seeds 7, 8 and 9:
each passes, and every entry is taken by a release. ``make
entries-bench-bad`` runs it on a copy of the RTL whose sync port can never
take entry 17, and passes only when that run fails on the completeness check
alone, naming entry 17. The changed run also passes on release 1.4's request
port. Seeds 8 and 9 change data, addresses and the tile's node but not the
timing, so the three seeds give the same entry lists, and entry 3 is now
reached by a release in one round only (as entry 5 was before the fix).

Release 1.6 review
==================

Release 1.6 changes two things: the ready bits count an acquire that is due
and not yet sent (``resource_ok`` in ``ni_tile_request_port.sv``), and the
tile marks a store head paired when its tail follows in the next cycle, which
the corner then reads out without waiting for the tail
(``ni_tile_packetizer.sv``, ``ni_top_injection_buffer.sv``). The plan is the
specification's An acquire's wait, Sizes and Throughput, and the interface's
Handshake, the row "A release grant and an acquire send are due in one
cycle", Flit format, Tile links, Mesh ports and Throughput and latency, as of
commit 54d7b25 with the documents uncommitted. One reviewer with no part in
the change read the requirements and the plan, then the RTL, and worked the
cases below.

What we ran
-----------

* ``make acquire-wait`` and ``make store-rate`` on a copy, and tile bench runs
  of the reviewer's own in a copy of ``tb/ni_tile_tb.sv``: an acquire behind
  its thread's release, two acquires due together, threads storing while an
  acquire waits, and 36 random runs in which all eight threads mix loads,
  stores and lock pairs with homes answering in 4 to 80 cycles. A probe
  recorded each acquire's wait from its take and from the cycle it was due.
* A probe at the tile's ports that checks the paired mark of every store head
  against the credit pulses seen there, and one in the block that counts store
  heads read out before their tail is in the corner buffer.
* Two faulty copies: the packetizer without the ``credits != 0 && credit_seen``
  term of the mark, and the request port counting ``acquire_ok`` in the slot
  sum.
* OpenSTA on the routed tile and top of a trial build (not sign-off): the path
  from ``inj_credit`` to the paired mark meets setup by 80.0 ps at SS and hold
  by 25.5 ps at FF, and every path through a tile's ``inj_flit[72]`` into the
  corner has at least 184 ps of setup slack.

Not run for the review: the proofs, the request-rate comparison, mutants,
sign-off, gate-level simulation, equivalence and the Murphi models (rumur is
not installed on the machine).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - case and finding
     - severity
     - change to the plan
     - covered by
   * - R16-1
     - Thread 0 loads, releases and acquires back to back with a home latency
       of 45. The acquire is taken at cycle 76, the release's acknowledgment
       returns at 169 and the acquire leaves at 173, 97 cycles after it was
       taken against the plan's bound of L + 16 = 62. The acquire does what
       the ordering rules require; the bound was measured from the wrong edge.
       From the cycle it fell due it waited 4 cycles.
     - major
     - The bound counts from the later of the edge that takes the acquire and
       the edge that takes the response it waited for; "due" is defined in
       the Handshake paragraph.
     - the reviewer's runs (36 random, longest 30 from due with L at 70); the
       tile bench's acquire_wait runs have no releases
   * - R16-2
     - Threads 0 and 7 acquire together at a full table. ``|acquire_send``
       counts one entry and slot however many acquires are due, while the
       plan said one "for it". No wait passed the bound (longest 24 of 61).
     - minor
     - The interface and specification say one in all, and each acquire is
       counted until it is sent.
     - the reviewer's run; not kept as a bench run
   * - R16-3
     - The interface's Mesh ports section and the port's header comment
       still said a store head leaves only once its tail is in the buffer;
       in the store-rate run all 2,280 heads of tiles 5 and 6 left before.
     - minor
     - Both say a head leaves when its tail is in or it is paired.
     - ``make store-rate``
   * - R16-4
     - Read at the ports, "a credit arrives in the head's cycle" mispredicts
       the mark on 85 to 111 of about 1,000 heads a run; counting pulses up to
       the cycle before the head appears gives no mismatch. The interface did
       not say how soon a returned credit carries a flit.
     - minor
     - Tile links gives the credit timing (a pulse in cycle n allows a flit
       on ``inj_`` from n + 2) and the rule in those terms.
     - the mark check of the tile bench (R16-5)
   * - R16-5
     - No bench checked the mark. The copy without the ``credit_seen`` term
       passes every tile and block run while it breaks the rule on 19 of 971
       heads. A wrong mark costs rate only.
     - minor
     - The tile bench checks every store head's mark and its tail's cycle,
       and a faulty copy must fail it.
     - ``make acquire-wait-bad`` (copy ``pair_credit``)
   * - R16-6
     - The specification said the corner keeps 100 bits and that every tile
       port is registered inside the tile edge; the corner keeps the mark as
       well, and ``inj_credit`` reaches the mark's flop through one gate.
     - minor
     - Both sentences corrected.
     - release sign-off's slack check
   * - R16-7
     - The pipeline model's ready rule has no term for a waiting acquire and
       no property that a due acquire is eventually sent.
     - minor
     - The pipeline model counts a due, unsent acquire in both sums of its
       ready rule and sends acquires by the sync port with the room that the
       specification states. Its invariant that a due acquire is passed by at
       most two loads or stores holds, and the copy with release 1.5's rule
       fails it. The model bounds the wait in requests; the bound in cycles
       stays reasoned and simulated.
     - ``make model`` (``ni_pipeline``, variant ``pipeline_ready_acquire``),
       run record "Protocol models on release 1.6"

Cases that hold: an acquire among loads at a full table (12, 7 and 34 cycles
against 61, 48 and 61), threads storing while an acquire waits (5 cycles), a
grant in the acquire's cycle, a replay waiting in a hold register, reset, a
paired head whose credit arrives in the head's own cycle, a paired head with a
sync flit written in the same cycle (the tail followed its head in every case),
a port with fewer than two router credits, and a steady store stream (every
head paired, 0.5 stores per cycle at the tile and the block). The copy that
counts ``acquire_ok`` in the slot sum leaves an acquire unsent for 3,069
cycles in the slow-corner run. Not worked: a wait from due while the ejection
queue's head is held and release completions take the core port, which the
reviewer reasons could pass 16 cycles, and the bound in the block with four
tiles on a port, where the corner is not read out as flits arrive.
