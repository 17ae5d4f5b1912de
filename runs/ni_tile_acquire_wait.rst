ni_tile: an acquire starved by other threads' loads
===================================================

On release 1.5 an acquire could stay unsent for as long as the tile's other
threads kept issuing. With threads 1 to 7 loading at one request per cycle and
the homes answering 45 cycles after each load left the tile, thread 0's acquire
did not leave in 3,000 cycles, and left within a few cycles once the loads
stopped.

Cause
-----

An acquire is sent beside a possible load or store of the main port, so
``acquire_ok`` asks for three free entries and four slots (four and six while a
ready bit is out). ``resource_ok``, which raises the ready bits, counted the
acquire only once ``acquire_ok`` held. Nothing lowered the ready bits for an
acquire that waited for its room, every entry freed went to the next load, and
the table settled at three free entries with a ready bit out, one short of the
acquire.

Mend
----

``resource_ok`` counts ``|acquire_send`` in place of ``acquire_ok`` in both of
its sums (commit 54d7b25). From the cycle an acquire is due, loads and stores
are taken only while they leave its entry and slot free, so the table stops
filling and the acquire leaves once the requests taken before it free its
room. The term comes from registers (the sync slots and the thread counters'
release flags) and is an input of the same two adders as before, so the ready
path gains no logic level (``make ready-path`` in the release run).

Test
----

The tile bench's run ``+test=acquire_wait`` loads from threads 1 to 7 at one
request per cycle, among the threads whose ready bit is high, and makes 32
acquires of free locks, 300 to 363 cycles apart, threads 0 to 7 in turn. It
fails when an acquire waits longer than the home latency plus 16 cycles from
the edge that takes it to its flit on ``inj_``, or when every ready bit was low
in fewer than a tenth of the cycles (the load did not press the table). A
single acquire at cycle 400 was not enough: on release 1.5 it left after 3
cycles in both latency variants, because the cycle that takes it carries no
load; it starves only when it falls due near the end of a burst of answers.

``make acquire-wait`` and ``make acquire-wait-bad`` on commit 54d7b25:

===========================================  ==========  =====================
run                                          rtl/        release 1.5's port
===========================================  ==========  =====================
``+seed=1`` (latency 45, bound 61)           12 cycles   3,023, not sent
``+seed=2 +latency=32`` (bound 48)           7 cycles    3,013, not sent
``+seed=3 +drain_interval=5`` (bound 61)     34 cycles   3,069, not sent
===========================================  ==========  =====================

"Not sent" means the run stopped with ``acquire of thread N taken in cycle C
not sent within 3000 cycles``. Over seeds 1 to 12 the longest waits on rtl/
were 12 to 25 cycles at latency 45 and 4 to 10 at latency 32; on release 1.5
every one of the 12 seeds starved an acquire at both latencies. The slow corner
reads one slot every five cycles, which makes the injection queue the short
resource; holding credits back by 6 to 12 cycles, or reading a slot every 2 to
4 cycles, never starved release 1.5, because room then opened in bursts.

The three runs stand in the tile's sign-off configuration as an extra bench
(the main bench's list holds at most 12 runs), so coverage and mutants count
them, and ``make ci`` runs both targets.

Not checked
-----------

The bound of the home latency plus 16 cycles is reasoned from the request port
and simulated (specification, An acquire's wait), not proved. A corner slower
than the block's adds up to about eight flit times to the wait; that part was
derived loosely and measured at slot intervals of 2 to 8 cycles only.
