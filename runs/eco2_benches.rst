ECO 2 benches: store errors and the owner's acquire (eco2_bench_1 to eco2_bench_mutants)
==========================================================================================

Release 1.4 changes two rules as a metal-only ECO ("Amethyst-NI interface", Tile errors,
Synchronization handler and Error counters). A store acknowledgment that matches its entry with
status error still completes the store, and the tile now also pulses ``cfg_error`` for one cycle,
so TILE_ERRORS counts it. An acquire in the lock region by the thread that already holds the lock
(node, tile and thread compared as for a release) is now answered error and counted in
LOCK_ERRORS, and the owner keeps the lock. The RTL change is ``eco/rtl.patch``. This record covers
the bench side: ``eco/tests.patch``, which changes what the locked benches and models expect, and
two new benches, ``tests/ni_tile_eco2_tb.sv`` and ``tests/amethyst_ni_eco2_tb.sv``. The benches
were written from the interface text, not from the RTL patch.

Every run below was made on copies under ``build/eco2-bench/``: ``rtl/``, ``tb/``, ``tests/``,
``model/`` and ``formal/`` copied, ``eco/rtl.patch`` and then ``eco/tests.patch`` applied with
``patch -p1 --fuzz=0``, as ``make eco-sources`` does for ``build/eco/src``.

The test patch
--------------

Each hunk changes one expectation and nothing else. Line numbers are those of release 1.3's files.

=================================  ==========  ===================================================  ===========================
file                               lines       change                                               rule
=================================  ==========  ===================================================  ===========================
``model/ni_ref_pkg.sv``            135-136     ``ni_ref_locks.serve``: an acquire in the region of  Synchronization handler,
                                               a lock held by the same node, tile and thread        acquire by the owner
                                               returns error and counts it; held by another, fail
``model/ni_ref_pkg.sv``            after 361   ``ni_ref_tile.respond``: a matched store             Tile errors
                                               acknowledgment with status error adds one expected
                                               ``cfg_error`` pulse (the store still completes)
``tb/amethyst_ni_tb.sv``           897         lock table model: an acquire by the owner expects    Synchronization handler,
                                               error (counted through the answer's status)          Where requests meet
``tb/amethyst_ni_tb.sv``           after 1051  register model: a store acknowledgment delivered     Error counters
                                               with status error adds one to the expected
                                               TILE_ERRORS
``tb/amethyst_ni_tb.sv``           2399,       ``test_locks``: the owner's second acquire of lock   Where requests meet
                                   2405-2406   1 must be answered error, not fail (comment, check
                                               and message)
``tb/amethyst_ni_eco_tb.sv``       366-367     the bench's handler answers an acquire of a held     Synchronization handler
                                               lock with error
``tests/amethyst_ni_order_tb.sv``  586-587     the same in the order bench's handler                Synchronization handler
``tests/ni_tile_fields_tb.sv``     198-199     the same in the fields bench's handler               Synchronization handler
``formal/ni_messages.m``           686-687     the handler answers an acquire of the held lock by   Synchronization handler
                                               its owner (``owner_matches``) with error, and
                                               others with fail
=================================  ==========  ===================================================  ===========================

The three bench handlers (eco, order and fields) keep a set of held lock words and no owner. Their
lock words carry the requester's tile and thread, or are drawn for one thread, so a held word is
always the requester's own, and the hunk is only the answer. The cases in ``tests/cases/`` need no
hunk: no case has a thread acquire a lock that it holds (``top_lock_owner.case`` has tile 2
acquire tile 0's lock, which stays fail), and the handler's store acknowledgment with error in
``top_handler_answers.case`` is counted through the register model hunk above.

To see which hunks a run needs, we also ran the locked benches without the patch on the ECO 2 RTL
(run ``eco2_bench_unpatched``, below). Six runs fail, and they need the model's store-error hunk
and the top bench's lock table and ``test_locks`` hunks. The others pass without their hunk, for
these reasons:

* ``ni_ref_locks.serve`` answers the tile bench's acquires in place of a handler, so the tile's
  RTL passes the answer on whatever it is. Thread 0's spin on lock 30 in ``+test=full`` now gets
  error instead of fail, and the bench checks only that the core sees the handler's answer.
* The handlers of the eco, order and fields benches are bench models too. The eco and order
  benches do reach the case. In a copy that printed each such answer, the order bench's
  ``+test=order +seed=1`` gave 102 of them and the eco bench's ``+test=reset +seed=1`` gave 2.
  The fields bench never acquires a word that it holds.
* The register model hunk is reached in ``+test=locks`` (tile 1's store to a lock word in
  ``top_handler_answers.case``), but no run judges it. ``test_locks`` queues its last reads of
  LOCK_ERRORS and TILE_ERRORS and returns, and the test ends four cycles later, before the reads
  finish. In a copy of the patched bench without this hunk, ``+test=locks`` passes. With an
  ``axi_wait()`` after the reads it fails with ``axi: read 024 gave 00000001 resp 0, expected
  00000000``, and passes again with the hunk. ``test_random`` and ``test_reset`` end the same way,
  so their last register reads are not judged either (seen in the code, not run).
* The protocol model stands apart from the RTL, so the RTL change alone fails none of its checks.

The tile bench
--------------

``ni_tile_eco2_tb`` plays the core, the corner and the homes at the falling edge and predicts
every ``cfg_error`` pulse to the cycle. A response driven in cycle c is taken at edge c + 1, is at
the head in the next cycle when nothing waits ahead of it, and its pulse is seen in cycle c + 3
("Amethyst-NI specification", Acknowledgment to release completion, edges 3 to 5). Behind an
acquire result that waits for the core port, the head moves on in the cycle that launches the
waiting result, so the pulse comes two cycles after that launch. Each case compares the pulses
seen with those expected, cycle by cycle.

======================  ========================================================================
case                    what it checks
======================  ========================================================================
``store_status``        store acknowledgments with status ok, error, fail and 3, each with a
                        release of its thread parked behind. Only error pulses. Each store
                        completes, and the release is granted the same number of cycles after
                        the acknowledgment as with ok.
``release_error``       two releases of one thread, both acknowledged with error: no pulse, the
                        second release is granted after the first acknowledgment, and a later
                        acquire leaves only after the second
``load_acquire``        load data and acquire results with error and with status 3: no pulse,
                        and the error status reaches the core
``drop_store``          a dropped response and a store error in consecutive cycles, in both
                        orders, dropped once by a free tag and once by the wrong type for a live
                        load: two pulses in consecutive cycles
``back_to_back``        five store errors in five cycles, two of one thread: five pulses
``stall``               the full-queue traffic of ``tile_ejection_full.case`` (threads 0 to 6
                        acquire and release, thread 7 acquires twice), and a store error sent
                        right behind thread 7's second result, which waits at the head. The run
                        also checks that the store error did wait.
======================  ========================================================================

``+test=all`` runs the six in 571 cycles (0.01 s). The seed changes the thread numbers, addresses,
``cfg_tile`` and ``cfg_node``.

The top bench
-------------

``amethyst_ni_eco2_tb`` drives the core ports, the mesh ports and AXI4-Lite as the locked top
bench does. The node map sends the lock region to this node and stores and other releases to
nodes that the bench answers. The bench loops this node's sync requests and the handler's answers
to them back in at the port they left by, and drives requests of other nodes straight into the
ejection ports. It cannot see ``cfg_error`` at the top, so it dates each store error by the
release of the same thread that is parked behind the store: the head stage grants that release in
the cycle of the pulse, and the completion leaves one edge later.

==============  ================================================================================
case            what it checks
==============  ================================================================================
``counters``    a store error on every tile (TILE_ERRORS 8), store acknowledgments with ok,
                fail, 3 and error mixed over the tiles (only the errors count), then 13 rounds of
                eight store errors with a clearing write whose response edge falls 2 to 14
                cycles after the first error. An error in the clear's cfg_clk cycle may be
                counted or lost, one before it must be lost and one after it must be counted, so
                each read must be one of those two values. Every store must complete.
``saturation``  65,530 dropped responses, two a cycle, then eight store errors (0xFFFF), eight
                more (0xFFFF), a clear (0) and eight more (8)
``owner``       a tile's release of a free lock (error at the handler, not counted at the tile),
                the owner's acquire (ok) and second acquire (error, LOCK_ERRORS +1), then fail
                for the owner's tile and thread from node 40, for another thread of the owner's
                tile, for the owner's thread number on the next tile and for node 41. The
                owner's acquire outside the region gets error, and its release gets ok and frees
                the lock. LOCK_ERRORS and TILE_ERRORS are read back.
``meet``        node 40 holds a lock and sends its acquire and its release of it on the two
                ports in one cycle, six times with the ports swapped. Either the acquire gets
                error and the release ok with the lock then free, or the release gets ok and the
                acquire ok with the lock held again. A probe by node 41 tells which.
==============  ================================================================================

``+test=counters`` takes 1,257 cycles, ``+test=locks`` (owner and meet) 673, and
``+test=saturation`` 33,089 (2.8 s). In ``eco2_bench_1`` the meet case saw the acquire first four
times and the release first twice in every seed.

The clearing write rounds show both outcomes. With the write's response at edge 718 and pulses at
edges 715 to 718 (two tiles per edge), the two errors of edge 715 were lost, the four of edges 716
and 717 shared the write's cfg_clk cycle and the two of 718 came after it. The read gave 6, the
"counted after the clear" outcome. The RTL counts every same-cycle error after the clear, which is
one of the two outcomes that the interface allows.

Results
-------

``eco2_bench_1`` is the ECO 2 RTL with both patches. Runs were built and run with Verilator 5.046
(``--binary --timing --assert``) from the copied tree, and the two main benches again with
``signoff run --only design,bench`` and ``--only coverage`` on a configuration of our own whose
design files point at the copies.

====================================================  ===========  ===================================
bench and runs                                        runs         result
====================================================  ===========  ===================================
``ni_tile_tb``, the twelve runs of the tile design    12           pass (also under signoff: bench
                                                                   15 of 15, design 14 of 14)
``ni_tile_eco_tb``, ``ni_tile_fields_tb``             6, 4         pass
``amethyst_ni_tb``, the twelve runs                   12           pass (signoff: bench 15 of 15,
                                                                   design 14 of 14)
``amethyst_ni_eco_tb``, ``amethyst_ni_order_tb``      6, 6         pass
``ni_tile_eco2_tb``, each case and ``all``, seeds     28           pass
1 to 4
``amethyst_ni_eco2_tb``, each case and ``all``,       20           pass
seeds 1 to 4
signoff coverage, tile main bench with                             lines 417/417, branches 205/205
``ni_tile_eco2_tb`` (the entry below)                              (the new bench's four runs pass)
signoff coverage, top main bench with                              lines 783/783, branches 356/357
``amethyst_ni_eco2_tb``                                            (four runs pass)
====================================================  ===========  ===================================

The top's one open branch is LOCK_ERRORS saturating (``ni_top_config.sv`` line 197), which no
bench reaches. TILE_ERRORS saturating (line 192) is covered with the new bench, and sign-off's note
gives 99.4% (355 of 357) for the main bench alone.

Without the test patch (``eco2_bench_unpatched``, ECO 2 RTL, locked files), 40 of 46 runs pass.

=====================================  =====================================================================
run                                    first failing lines
=====================================  =====================================================================
``ni_tile_tb +test=errors +seed=3``    ``REF FAIL tile: error pulse 13 with only 12 responses to drop``, 35
                                       model mismatches in all
``amethyst_ni_tb +test=locks``         ``handler answered msg 2 addr 000040000008 from node 5 tile 4 thread
                                       4 with status 2, against the lock table``, then ``second acquire of
                                       a lock by its owner: expected fail``
``amethyst_ni_tb +test=credits``       the lock table line for node 2 tile 6 thread 4 (two errors)
``amethyst_ni_tb +test=random``,       the lock table line, with 6, 8 and 7 errors
seeds 1 to 3
=====================================  =====================================================================

Each new bench fails on release 1.3's RTL (``eco2_bench_r13``), in every seed, in exactly the cases
that ECO 2 changes:

==========================  ===================================================================================
case                        first failing line (seed 1)
==========================  ===================================================================================
tile ``store_status``       ``store acknowledgment with status 2: cfg_error pulses in cycles [ ], expected [ 77 ]``
tile ``drop_store``         ``dropped response (free tag) after a store error: ... [ 32 ], expected [ 31 32 ]``
tile ``back_to_back``       ``five store errors back to back: ... [ ], expected [ 37 38 39 40 41 ]``
tile ``stall``              ``store error behind a waiting acquire result: ... [ ], expected [ 62 ]``
tile ``release_error``,     pass, as they should: release 1.3 does not count these either
``load_acquire``
top ``counters``            ``store errors on every tile: TILE_ERRORS reads 0, expected 8``
top ``saturation``          ``store errors across the limit: TILE_ERRORS reads 65530, expected 65535``
top ``owner``               ``owner's acquire of its own lock answered 1, expected error``
top ``meet``                ``owner's acquire and release in one cycle answered 1 and 0``
==========================  ===================================================================================

We then made one change at a time in a copy of the ECO 2 RTL (``eco2_bench_mutants``), four in the
store-error term of ``ni_tile_depacketizer`` and four in the owner's acquire of
``ni_top_sync_handler``. Every mutant fails its bench in all four seeds and passes the cases it
does not touch.

===============================================  ======================================================================
mutant                                           caught by (seed 1)
===============================================  ======================================================================
store term without the release exclusion         tile ``release_error``: pulses ``[ 38 45 ]``, expected none; top
                                                 ``owner``: ``register 024 reads 1, expected 0``
error test on status bit 1 (counts status 3)     tile ``store_status``: status 3 pulses in cycle 157
store term without the acquire exclusion         tile ``load_acquire``: pulse in cycle 28, expected none
store term without the load exclusion            tile ``load_acquire``: pulse in cycle 25, expected none
owner compare without the thread                 top ``owner``: ``another thread of the owner's tile answered 2``
owner compare without the node                   top ``owner``: ``owner's tile and thread on another node answered 2``
owner compare without the tile                   top ``owner``: ``owner's thread number on another tile answered 2``
owner's acquire writes the table (frees it)      top ``owner`` (node 40 answered 0) and ``meet`` (answered 2 and 2)
===============================================  ======================================================================

The protocol model with the patch was checked with ``make model THREADS=1`` in the patched copy of
``formal/`` (rumur 2025.02.02 is installed). ``ni_messages`` passes with every cover reached
(4,551,984 states in 250 s, "acquire of a held lock fails" hit 32,528 times), ``ni_pipeline``
passes, and all eight variants fail with their expected message. ``messages_owner`` stopped after
10 steps there, against the 15 of "Amethyst-NI protocol models". The thread count makes the
difference: release 1.3's model also stops after 10 steps with one thread, and the patched one
after 15 with four.

What was not run, and what is weak
----------------------------------

* "Store errors on all eight tiles in one clk cycle" is not reachable from the ports. The two
  ejection ports deliver two flits a cycle, so store acknowledgments reach at most two tiles per
  cycle, and only a waiting acquire result at a tile's head can hold a later response back. A
  tile's core port stays busy without the mesh for at most seven cycles (one release completion
  of each other thread), and every further busy cycle needs one more acquire result through the
  ports. Holding eight heads until one common cycle therefore needs about four flits a cycle,
  twice what the ports carry. This is reasoned, not tried. The top bench puts the eight errors on
  two tiles per cycle over four cycles, so the count of 8, the adder's sums of two and the clear
  are checked, and eight pulses in one cycle are not.
* The pulse times of the tile bench, and the top bench's dating of a store error by its release
  completion, follow the specification's pipeline (head one cycle after the ``ej_`` register, pulse
  and grant from the head cycle, completion one edge later). The interface states only the pulse's
  one cycle after the head cycle. A design with another head latency would fail these benches
  while meeting the interface.
* ``tb/ni_tile_eco_tb.sv`` answers every acquire with ok ("every lock is free") and is not
  patched. Its acquires never meet a held lock, so it encodes neither rule.
* Sign-off's mutants and gatesim checks were not run with the new benches, and the locked main
  benches were not run on netlists.
* The ``test_locks``, ``test_random`` and ``test_reset`` register reads that are never judged
  (above) are a weakness of the locked top bench; this record does not change it.

Extra benches
-------------

These are the entries for the ECO 2 configurations' bench lists, with the paths that
``make eco-sources`` writes. They were run as written here, with ``build/eco2-bench/src`` in place
of ``build/eco/src``.

.. code-block:: toml

   # Store acknowledgments with error and the cfg_error pulse (release 1.4, ECO 2)
   [[extra_bench]]
   top = "ni_tile_eco2_tb"
   files = ["build/eco/src/tests/ni_tile_eco2_tb.sv"]
   plusargs = ["+test=all +seed=1", "+test=all +seed=2", "+test=all +seed=3", "+test=all +seed=4"]

   # TILE_ERRORS with store errors, clearing writes and saturation, and the owner's acquire
   # (release 1.4, ECO 2)
   [[extra_bench]]
   top = "amethyst_ni_eco2_tb"
   files = ["build/eco/src/tb/amethyst_ni_tb_pkg.sv", "build/eco/src/tests/amethyst_ni_eco2_tb.sv"]
   plusargs = ["+test=counters +seed=1", "+test=locks +seed=2", "+test=saturation +seed=3",
               "+test=all +seed=4"]
