amethyst_ni: 0.4 stores per cycle through the corner, and the paired store head
===============================================================================

A tile storing alone took 0.4 stores per cycle at the block's ports on release
1.5, against the interface's 0.5. The tile bench did not see it, because its
corner model drained any flit as soon as it arrived, and sign-off held only the
load rate.

Cause
-----

The corner holds a store head until its tail is in the buffer, so that the two
leave in consecutive slots of the port, and returns a slot's credit only in
the cycle after the slot is read out. A single flit sent at edge ``c`` is read
out at ``c + 2`` and its credit is usable again at ``c + 4``, which four
credits cover at one flit per cycle. A store head waits one cycle for its
tail, and the tail then waits behind it, so both of a store's slots come back
a cycle late. Four credits then carry four flits in five cycles.

First trial: a fifth slot
-------------------------

Run ``release16_trial_a`` set ``LINK_BUFFER_DEPTH`` to 5 (corner slots and
link credits), with the acquire mend of ``runs/ni_tile_acquire_wait.rst``.
The block bench then gave 0.5000 stores per cycle and the top bench passed,
but the locked ordering bench failed its capacity check::

    BENCH FAIL cycle 2057: after releases: tile 5 left 1 taken accesses unsent with credits at hand

The check allows 40 cycles after the last request taken for every taken
access to leave. With every answer held and all eight tiles filling their
tables, each tile then holds up to 8 queue flits and 5 corner flits, and a
port serves four tiles, so the last access can leave later than that. In the
simulator the fifth slot failed the ordering run at seeds 1, 2, 4 and 5 of
seven, and the four-slot corner passed all seven. A trace of seed 1 showed
the ports still sending for 62 cycles after the check, with no corner buffer
or injection queue stalled for 30 cycles, so the accesses were late, not lost. A fifth slot adds a flit of backlog per tile, which
every buffer sized for a four-cycle loop then carries, so it was dropped.

The mend: a paired store head
-----------------------------

The tile knows when it sends a store head whether the tail follows in the next
cycle: it does when a credit is left after the head, or when a credit pulse
arrives in the head's cycle. It then sets reserved bit 72 of ``inj_flit`` on
the head (the paired mark), and the corner reads a paired head out in the cycle
after it arrives, as it would a single flit, while the tail arrives in that
same cycle and takes the port's next slot. An unpaired head still waits for its
tail. In a steady store stream every head is paired, so four credits keep one
flit per cycle and the corner stays at four slots. The mark is two gates after
the tile's ``inj_credit`` input and one flop in the link register, and the
corner keeps a third prepared head bit beside ``head_double``.

Results
-------

``make store-rate`` (``tests/amethyst_ni_store_rate_tb.sv``; tiles 5 and 6
alone on their ports, homes acknowledging 1 to 10 cycles after the tail leaves,
the router returning each credit in the next cycle, 4,000 cycles counted from
cycle 600) and ``make acquire-wait`` (the tile bench's throughput run with the
corner's rules), on commit 54d7b25:

======================================  ==============  ==============  ==============
figure                                  release 1.5     fifth slot      paired head
======================================  ==============  ==============  ==============
stores per cycle, tiles 5 and 6         0.4000          0.5000          0.5000
loads per cycle, tiles 5 and 6          1.0000          1.0000          1.0000
all tiles storing, request flits/port   4000 of 4000    not run         4000 of 4000
tile bench ``store_req_per_cycle``      0.400           0.500           0.500
tile bench ``req_per_cycle``            1.000           1.000           1.000
ordering bench, seeds 1 to 7            7 pass          3 pass          4 of 4 run pass
======================================  ==============  ==============  ==============

The release 1.5 column comes from the copies that ``make store-rate-bad`` and
``make acquire-wait-bad`` build with ``tests/cases/release_1_5_store_corner.patch``.
The paired head was run on ordering seeds 1, 2, 4 and 5 only.

The store run in the full conditions
------------------------------------

The interface gives ``store_req_per_cycle`` in the conditions of the load rate,
a round trip of at most ``TRACK_DEPTH`` - 8 = 24 cycles from the edge that
takes a request to the edge that takes its response into the tile. Homes
answering up to 10 cycles after the tail leave the stores a round trip of at
most 20 cycles at the tile, so the store run measured less than that range.
From commit 7bc9049 the store run's homes answer 1 to 14 cycles after the tail
leaves, and the bench measures each window store's round trip at the tile from
the ejection link inside the block (``TILE_LINK_CHECK``); the store run fails
unless the longest reaches 24 cycles, and whenever one goes beyond.

``make store-rate`` at 7bc9049 (this session's run, Verilator 5.046): both
store runs pass with 0.5000 stores per cycle on tiles 5 and 6 and a longest
round trip of 24 cycles; the other six runs pass as before. ``make
store-rate-bad`` passes: release 1.5's corner fails both store runs with
0.4000 on both tiles, and its own hold of each head also takes round trips to
25 to 27 cycles, which the bench reports as beyond the conditions. A copy of
the bench with the homes at 1 to 10 cycles (made by hand in ``/tmp``, not
kept) failed the store run with "the stores' round trip at the tile reached
20 cycles, not the 24 of the conditions", which is the check seen to fail.

Sign-off's build of the bench has no tile links, so there the store run draws
the same home latencies but does not measure the round trip.

Checks on the bench
-------------------

The block bench was seen to fail on hand-made copies: a store tail not forced
next at the port (the all-tile run's tail check), PORT_MAP reset 0x55, a store
counter that always reads clear, load data with bit 0 flipped, router credits
of 7 and an inverted store tail. None of these copies is kept. Stores are
posted, so the bench checks their completion through a release of every
thread after the traffic. The per-tile figure of the all-tile run (0.125) is
printed, not judged.

Not checked
-----------

The reference model now accepts the paired mark on any store head, so a
paired mark that leaked to ``mesh_inj`` would not be caught by the model; the
block bench checks every mesh flit against the interface's format, reserved
bits included. The mark's path from ``inj_credit`` is timed by sign-off in the
release run, not separately.
