===========================
Amethyst-NI protocol models
===========================

The ordering rules of the tile and the lock protocol of the synchronization
handler were checked in Murphi before the RTL was written. There are two
models in ``formal/``. The message model (``ni_messages.m``) follows requests
and responses through two tiles, the corner, the mesh, the handler and a
remote home. The pipeline model (``ni_pipeline.m``) follows one tile clock by
clock. Both are small on purpose. They are sized where requests first collide,
and everything that the checks do not need has been cut away or left
undefined while idle, because the state count grows with every defined field.

Running the models
==================

``make model`` at the top (or ``make -C formal model``) checks both models and
then the variants described below. It needs rumur (Debian package ``rumur``)
and a C compiler. Each verifier is generated with ``--threads 4``, compiled with
``-O2 -mcx16`` and run with a limit of 300 s. Generated C, binaries and logs go
to ``build/model/``. The target fails when rumur is missing, when a model
reports an error or an unreached cover, when a variant does not fail with its
expected message, and on a time-out. It is not part of CI, because it takes
about eleven minutes. Note that the variant ``messages_handler`` runs a full
liveness search before it fails, which took 255 s and 277 s of its 300 s on a
shared machine in the release 1.6 run.

Message model
=============

What it holds
-------------

=====================  ==================================================================
part                   in the model
=====================  ==================================================================
tiles                  two tiles with one thread each, both with thread number 0
tracking table         three entries per tile (valid, opcode, load data arrived)
counters               load and store counter per thread, release counted as a store
sync slot              parked release, parked or sent acquire, release outstanding flag
injection queue        three flits per tile, a store written as head and tail at once
request ports          round-robin among the tiles of a port, store head with its tail,
                       two-credit rule, turn kept at a waiting head, port held for the tail
port map               both tiles on one port, or one tile on each port
router credits         per port, two request credits and one response credit
ejection               one response class buffer per port
handler                one lock, answers every request on the port it arrived on
remote home            addresses A and B, serves each port in arrival order
=====================  ==================================================================

The first thread loads and stores A, B and the lock word, acquires and
releases the lock and acquires A, which lies outside the lock region. The
second thread only stores to A and acquires and releases the lock. The lock
word is homed on this node, so a load or store of it reaches the handler, which
must answer it with an error.

Load data is not modelled. Instead each load entry counts the earlier stores of
its thread to the same address that the home has not applied yet, and the home
checks that the count is zero when it serves the load.

Checks
------

==========================  =====================================================================
property                    check
==========================  =====================================================================
ownership                   never two threads that believe they hold the lock, and a thread that
                            believes it holds the lock is its owner in the handler, so a release
                            by anyone else never frees it
data                        a load is served after every earlier store of its thread to its address
order                       loads reach the core in issue order
release order               a release is granted only after its thread's earlier stores were
                            applied and its earlier loads have their data
unexpected messages         a response for a free entry or of the wrong type, a store tail without
                            its head and a request between a head and its tail are errors
store tail                  a port that has sent a store head always has a credit for the tail
starving store              a waiting store head is passed by at most one request of another tile
progress                    from every state, a state with every entry free and every thread ready
                            can be reached, and rumur's deadlock check
==========================  =====================================================================

Covers show that the interesting cases are reached: a store head keeping the
turn without two credits, a failed acquire, a release by a thread that does not
own the lock, the handler between a store head and its tail, and load data
arriving out of issue order (a load of the lock word answered by the handler
overtakes a load of A answered by the home).

What it leaves out
------------------

* One thread per tile. The interplay of threads inside a tile is in the
  pipeline model.
* The tile link and the corner buffer are folded into the tile's injection
  queue, and the corner link register and the tile's ejection queue into the
  response class buffer. The router's request class buffer on the ejection
  side is folded into the handler's input.
* Both ports delivering to one tile in one cycle, because each response
  returns on the port of its request.
* One remote home and one router buffer per port and class. A deadlock between
  clusters through the mesh is not modelled, so the check that a store tail
  never waits for a credit stands in for it.
* Releases outside the lock region, which take the same branch of the handler
  as a release by a thread that does not own the lock.
* Reset, configuration writes and port map changes. The port maps with the
  two ports swapped are the same cases.

Size
----

With these limits the model has 4,551,984 states and 19,709,218 rule firings.
The check takes 149 s, of which about 40 s is the state search and the rest
the liveness proof. With loads from the second thread as well, and releases
outside the lock region, the model grew to 27 million states. The state search
alone then took 281 s, and we stopped the liveness proof unfinished. In the
release 1.6 run the model as it stands took 181 s and 170 s.

Pipeline model
==============

What it holds
-------------

One rule is one clock edge. In each cycle the core may present one request of
any thread whose ready bit is high, the corner may take one injection flit, and
one response may arrive for any request that has left the tile, in any order.
Every register is computed from the values before the edge.

=====================  ==================================================================
part                   in the model
=====================  ==================================================================
threads                two
input register         the request taken at the edge, decoded in the next cycle
ready                  one flop per thread, computed from the state after the edge
hold register          one request per thread
sync slot              release, parked acquire, sent acquire
sync port              one release grant or one acquire per cycle, the grant first,
                       into the highest free entry
tracking table         four entries (thread, opcode, sent, load data valid)
counters               load and store counter per thread
load order             per-thread list of load tags in issue order
injection queue        six flits, one flit out per cycle when the corner takes it
ejection path          ``ej_`` input register, lookup at the queue head, then decrement,
                       zero test and grant in one cycle
core response port     one response per cycle: release completion, acquire result,
                       oldest ready load
=====================  ==================================================================

The ready rule is the one in the specification. After the edge a thread is
ready only if its sync slot and hold register are free, no held load or store of
any thread waits for the issue slot, and three entries and five queue slots are
free. These cover the request captured at the edge, the next one that the bit
lets in, and the entry and slot held back for a release grant. Since release
1.6 an acquire that was due before the edge and is still unsent asks for one
more entry and one more slot, one in all however many acquires are due. An
acquire is due while it is in its sync slot and its thread has no release
outstanding. One that is sent at the edge has already taken its entry and slot
in the state after the edge, so it is not counted twice.

An acquire leaves through the sync port in a cycle without a release grant,
beside any load or store of the request path. It is sent only while three
entries and four slots are free before the edge, or four and six while a ready
bit is out, as the specification states (An acquire's wait). With four entries
and six slots an acquire therefore waits for an empty table and queue whenever
a ready bit is out. Until release 1.6 the model sent the acquire on the request
path, in a cycle that the input register left free, with less room than the
RTL asks for. With that rule the release 1.5 ready rule let at most three loads
or stores pass an acquire, so the starvation could not show.

Checks
------

==========================  =====================================================================
property                    check
==========================  =====================================================================
requests                    a request is never lost or overwritten: the input register always finds
                            its entry and queue slots, and the sync slot and hold register are never
                            written while busy
responses                   a release completion is never delayed past the edge after its grant, and
                            every response reaches the core exactly as expected (DR-2)
order                       loads reach the core in issue order, and no request of a thread is sent
                            while its acquire is outstanding
release order               a release is granted only when the thread has no store, release or load
                            without data left, and in the cycle of its last decrement
counters                    counters match the table (and are range-checked, so never negative)
release grant               the grant always finds a free entry and queue slot
acquire's wait              a due acquire is passed by at most two loads or stores, the two taken
                            before the ready bits count it (a ghost count of loads and stores
                            issued while the acquire is due and unsent)
progress                    every entry is freed, every thread becomes ready again and the core gets
                            every response it expects, and rumur's deadlock check
==========================  =====================================================================

Covers show the hold register in use, two back-to-back releases, two responses
due in one cycle (each pair of release completion, acquire result and load),
load data arriving out of issue order, both sync slots busy, a full table, and
a due acquire passed by two loads or stores. All three responses due in one
cycle is not reached with two threads and four entries.

What it leaves out
------------------

* Addresses, data and acquire status. The tile treats every response of a
  kind the same way.
* Eight threads, the 32 entries of the tile and its eight queue slots. A queue of four cannot let
  any request in under the ready rule, so the model uses six.
* The ejection queue beyond its head, and the tile's ejection credits. In the
  RTL the head stalls while an acquire result waits for the core port behind
  the same thread's earlier result, and the queue then fills behind it (see
  "Ejection queue" in "Amethyst-NI specification"). The model processes every
  flit in the cycle after it arrives, so it does not cover that wait.
* The acquire's bound of ``L + 16`` cycles. Responses and the corner may wait
  without limit in the model, so no wait in cycles can be bounded there. The
  model bounds the wait in requests instead, which is the part of the argument
  that rests on the ready rule: the acquire waits only for the round trips of
  the two requests taken before it was counted and of those already in flight.
* The acquire's room in a replay. A held load or store is replayed under the
  model's own rule above, which keeps room for what the ready bits promised but
  not for a waiting acquire. The RTL asks a replay for the acquire's room as
  well, so the model allows more replays than the RTL.
* Reset and scan.

Size
----

In the release 1.6 run (run record "Protocol models on release 1.6") the model
has 242,210 states and 670,171 rule firings, and the check takes 22 s. Before
the waiting acquire was added it had 299,013 states and 841,533 rule firings
(23 s in the run before the change). Counting the waiting acquire lowers the ready bits more
often, so fewer states are reached.

Variants
========

Each variant turns off one design rule with a constant in the model and must
fail with the message given. The counterexamples became the test cases listed,
in ``tests/cases/``. The traces are rumur's shortest for one run, and their
length can change from run to run because the search is threaded.

=======================  ====================  ==========================================  ======  ===============================
variant                  rule turned off       failure                                     steps   test case
=======================  ====================  ==========================================  ======  ===============================
messages_turn            turn kept at a head   a store head is passed at most once         5       ``model_store_turn.txt``
messages_two_credits     two-credit rule       a store tail never waits for a credit       5       ``model_store_two_credits.txt``
messages_owner           tile in the owner     a thread that holds the lock owns it        15      ``model_lock_owner.txt``
messages_release         release waits         release granted before an earlier load      3       ``model_release_order.txt``
messages_handler         handler answers all   liveness "every request answered"           85      ``model_handler_answers.txt``
pipeline_hold            hold register         request sent before the acquire completed   4       ``model_hold_register.txt``
pipeline_ready_slots     one slot less         request lost: no injection queue room       6       ``model_ready_slots.txt``
pipeline_ready_entries   one entry less        request lost: no free entry                 7       ``model_ready_entries.txt``
pipeline_ready_acquire   waiting acquire       a due acquire is passed by at most two      10      none
                         counted               loads or stores
=======================  ====================  ==========================================  ======  ===============================

The counterexample of ``pipeline_ready_acquire`` is not written as a case. The
tile testbench's run ``acquire_wait`` starves an acquire on release 1.5's
request port in the same way, with loads of the other threads taking every
entry that comes back.

Findings and decisions
======================

The models found no fault in the rules as the specification states them. What
they showed, and what had to be decided to write them, is listed here.

* Without the hold register, a load taken in the cycle after an acquire of the
  same thread is sent before the acquire result (four edges from reset). One
  hold register per thread is enough, because the ready bit falls at the edge
  after the one that took the second request.
* The ready rule has no slack. With one entry or one queue slot less, a taken
  request finds no room within eight edges. The margin of three entries and
  five slots after the edge is needed at every table size.
* A held load or store and the input register compete for the one issue slot.
  We let the held request go only in a cycle that the input register leaves
  free and with resources beyond what the ready bits have promised, and every
  ready bit is low while it waits, as the specification says. Without that, a
  held request can take an entry that a taken request needs.
* The release grant allocates its own entry (the highest free one) in the same
  cycle as the request path, so the held-back entry is never taken by an
  ordinary request. With this the grant always found an entry and a slot.
* The grant gives priority to the thread whose counter was decremented in that
  cycle. This is what keeps the release inside the 7-cycle limit. A fixed
  priority over the threads also passes every check, but a release whose last
  acknowledgment has just arrived can then wait behind another thread's
  release that reached zero count without a decrement, which is contention.
* A release completion never waits, because there is at most one grant per
  cycle and it has the first claim on the core port. An acquire result needs
  one register per thread, and a ready load waits in its entry.
* The lock owner must include the tile (and node). Both model threads have
  thread number 0, and a handler that compares the thread alone lets one tile
  free another tile's lock.
* The handler must answer every request that reaches it, including loads and
  stores of the lock word and acquires outside the lock region, or the
  tracking entry is never freed and the thread hangs. A store there is
  answered once, after its tail.
* A load sees its own thread's earlier store for both port placements,
  because every flit of a tile leaves on one port and each port reaches the
  home in order.
* With release 1.5's ready rule an acquire waits for as long as the other
  thread keeps loading. The table settles at three free entries with a ready
  bit out, one short of the four that the acquire then needs. With the waiting
  acquire counted, only the two loads or stores taken before the ready bits
  counted it can issue ahead of it. The bound of two is exact. With a bound of
  one the model fails in seven edges: thread 1's acquire is taken at edge 4 and
  parked at edge 5, and thread 0's loads taken at edges 5 and 6 issue at edges
  6 and 7 while the acquire waits for its room.
