Mutants of release 1.6's changed lines (mutants_r16)
====================================================

Release 1.6 changed three RTL files against release 1.5. The request port counts a due acquire
(``|acquire_send``) in both sums of its ready bits, the packetizer marks a store head paired
(``inj_flit`` bit 72) when its tail follows in the next cycle, and the corner reads a paired head
out without waiting for its tail (``head_waits``). We changed every term of these lines by hand,
in 18 mutants, to see which of the project's runs notice. Each mutant is a patch in
``tests/cases`` named ``r16_*.patch``, whose first line says what it changes. Sign-off's own
drawn mutants were not run for this record.

How a mutant is answered
------------------------

``make mutant-answers-r16`` (``flow/mutant_answers_r16.mk``) applies each patch to its own copy
of ``rtl/`` under ``build/mutant_answers_r16`` (``MUTANT_ANSWERS_R16_DIR`` moves it), builds the
catching bench on the copy without assertions, as sign-off builds its mutants, and runs the
catching run. The run must fail, and its log must hold the message listed for the mutant, so that
a copy that fails for another reason does not count. The target then builds the same benches on
``rtl/`` with assertions and requires every catching run to pass. It fails when a patch does not
apply or changes nothing, when a copy passes its run or fails it without the message, when
``rtl/`` fails a run, or when a patch in ``tests/cases`` is not listed. The two mutants that
change no output are only applied (see `Mutants that change no output`_). The benches are
compiled at ``-O0``, which more than halves each build.

==============================  ===========================  =========================  ==========================================
mutant                          line of ``rtl/``             catching run               message seen
==============================  ===========================  =========================  ==========================================
r16_entry_sum_acquire_ok        ni_tile_request_port.sv 198  tile ``+test=acquire_wait  acquire of thread 4 taken in cycle 1698
                                                             +seed=1``                  not sent within 3000 cycles
r16_slot_sum_acquire_ok         ni_tile_request_port.sv 200  tile ``+test=acquire_wait  acquire of thread 0 taken in cycle 419
                                                             +seed=3                    not sent within 3000 cycles
                                                             +drain_interval=5``
r16_entry_sum_zero              ni_tile_request_port.sv 198  tile ``+test=acquire_wait  acquire of thread 3 taken in cycle 4076
                                                             +seed=1``                  not sent within 3000 cycles
r16_slot_sum_zero               ni_tile_request_port.sv 200  tile ``+test=acquire_wait  acquire of thread 0 taken in cycle 419
                                                             +seed=3                    not sent within 3000 cycles
                                                             +drain_interval=5``
r16_tail_credit_no_count        ni_tile_packetizer.sv 225    tile ``+test=ordering``    store head tag 0 marked paired 0, expected
                                                                                        1 with 3 credits left after it
r16_tail_credit_no_seen         ni_tile_packetizer.sv 225    tile ``+test=random        store head tag 8 marked paired 0, expected
                                                             +seed=1``                  1 with 1 credits left after it
r16_tail_credit_no_arrival      ni_tile_packetizer.sv 225    tile ``+test=random        store head tag 5 marked paired 0, expected
                                                             +seed=1``                  1 with 1 credits left after it
r16_tail_credit_seen_alone      ni_tile_packetizer.sv 225    tile ``+test=random        store head tag 9 marked paired 1, expected
                                                             +seed=1``                  0 with 0 credits left after it
r16_paired_any_kind             ni_tile_packetizer.sv 229    tile ``+test=ordering``    flit of #1 thread 1 load addr 9e371c010000
                                                                                        has unused fields set (model)
r16_paired_queue_only           ni_tile_packetizer.sv 224    tile ``+test=ordering``    store head tag 0 marked paired 0, expected
                                                                                        1 with 3 credits left after it
r16_paired_not_sent             ni_tile_packetizer.sv 245    tile ``+test=ordering``    store head tag 0 marked paired 0, expected
                                                                                        1 with 3 credits left after it
r16_paired_reset_one            ni_tile_packetizer.sv 228    tile ``+test=ordering``    inj_flit 0001520000000100...0 without
                                                             (new check)                valid, expected 0 held apart from the
                                                                                        source fields
r16_corner_arriving_inverted    ni_top_injection_buffer.sv   store rate ``+test=stores  tile 6 took the response of tag 9 26
                                153                          +seed=1``                  cycles after its request, beyond the 24
                                                                                        of the conditions (and 1,600 stores in
                                                                                        4,000 cycles on each tile)
r16_corner_waits_ignored        ni_top_injection_buffer.sv   store rate ``+test=stalls  unpaired store head of tile 6 left on port
                                142                          +seed=1`` (new run)        0 in cycle 95 before its tail reached the
                                                                                        corner
r16_corner_pop_popped_waits     ni_top_injection_buffer.sv   store rate ``+test=stalls  store of tile 6 thread 2 taken in cycle
                                171                          +seed=1`` (new run)        200: no tail in the cycle after its head
                                                                                        on port 0
r16_corner_idle_head_waits      ni_top_injection_buffer.sv   store rate ``+test=edges   store of tile 0 thread 1 taken in cycle 43
                                174                          +seed=1`` (new run)        left on port 0 5 cycles after it was
                                                                                        taken, expected 4 on an idle block
r16_corner_stored_waits         ni_top_injection_buffer.sv   none, no output changes    reason below
                                111
r16_corner_waits_reset          ni_top_injection_buffer.sv   none, no output changes    reason below
                                162
==============================  ===========================  =========================  ==========================================

Line numbers are those of ``rtl/`` at commit aae0c10. The "tile" runs are the tile bench
(``tb/ni_tile_tb.sv``), whose ``acquire_wait`` runs stand in the tile's extra benches, and the
"store rate" runs are ``tests/amethyst_ni_store_rate_tb.sv``. ``r16_tail_credit_no_seen`` is the
same edit as the ``pair_mark`` copy of ``make acquire-wait-bad``.

Which runs we tried
-------------------

Every mutant of the request port and the packetizer ran the tile bench's twelve runs of its
design file and the three ``acquire_wait`` runs. Each of them failed at least one run except
``r16_paired_reset_one``, which passed all fifteen and also the tile's four other extra benches
(``ni_tile_eco_tb``, ``ni_tile_fields_tb``, ``ni_tile_entry31_tb`` and ``ni_tile_eco2_tb``, 19
runs). The request port's mutants are caught only by ``acquire_wait``. The two entry-sum mutants
fail seeds 1 and 2. The two slot-sum mutants fail only seed 3, in which the corner reads one slot
every five cycles, so that the injection queue fills.

Every corner mutant ran the store rate bench's three runs of sign-off plus ``+test=stores
+seed=2`` and ``+test=all +seed=1``. Only ``r16_corner_arriving_inverted`` failed, at 0.4 stores
per cycle. The other five then ran the ordering bench's six runs, the top bench's eleven runs
other than ``+test=reset`` (which stops on the known fault of the locked bench), and the top's
``amethyst_ni_eco_tb`` and ``amethyst_ni_eco2_tb`` runs of sign-off. All of them passed.

We also tried nine more edits and left them out, because each changes a term that a mutant above
already changes. Seven of them were caught. One of these, ``count >= 3'd3`` in ``head_ready``, is
caught only by the ordering bench (``+test=order +seed=1``, a tile left a taken access unsent).
The other two change no output, for the reason given for ``r16_corner_stored_waits``.

New checks
----------

Four mutants that change an output survived every existing run, so we added checks to the two
benches of the project that are not locked. The existing runs of both still pass on ``rtl/`` (see `Results`_).

``tb/ni_tile_tb.sv`` now checks in every run that ``inj_flit`` holds the last flit sent while
``inj_valid`` is low, and is 0 after a reset, apart from ``src_node`` and ``src_tile``, as the
interface's rule on flit outputs and its reset table say. ``r16_paired_reset_one`` sets bit 72
after every reset until the first flit and fails all fifteen runs.

``tests/amethyst_ni_store_rate_tb.sv`` now reads each tile's ``inj_`` link inside the block and
checks every request flit on ``mesh_inj`` against it. The flit must be the oldest one that the
tile sent to its corner, and it must be read out no earlier than the cycle after it arrived. An
unpaired store head may be read out only when its tail is in the buffer, so the tail was on
``inj_`` at least two cycles before the head is on ``mesh_inj`` (interface, Tile links). The
bench also has two new runs.

* ``stalls`` has tiles 5 and 6 alone on their ports with loads and stores mixed, while the router
  holds its request credits back for 1 to 12 cycles, starting in 5% of the cycles. The corners
  fill, so the tiles send unpaired heads. ``+seed=1`` has 122 unpaired heads among 2,342, and 96
  of them reached the front of the corner before their tail. The run fails when none did.
* ``edges`` sends one load or store at a time, from each tile in turn, on an idle block, and
  requires its first flit on ``mesh_inj`` four cycles after the cycle that took it
  (specification, Core request). ``+seed=1`` times 345 requests. The run fails below 16.

``r16_corner_waits_ignored`` and ``r16_corner_pop_popped_waits`` read unpaired heads out before
their tails are in, and fail ``stalls``. ``r16_corner_idle_head_waits`` holds a paired head that
arrives at an empty corner for a cycle, so a store on an idle block leaves a cycle late, and it
fails ``edges``.

An unpaired head's wait
-----------------------

``r16_corner_waits_ignored`` never reads a head out so early that its tail misses the port's next
slot. In ``stalls`` seeds 1 to 4 it read 68 to 83 unpaired heads out before their tails were in,
and every tail still followed its head in the next cycle. We believe this holds in general. A
head goes out unpaired only when the tile's four credits are held by it and by three flits ahead
of it, in the corner or on the link. The tail's credit comes back when the first of those three
is read out, and the tail is then in the corner four cycles after that read. The head can be
read out three cycles after it at the earliest, so its tail is always there for the port's next
slot. The wait of an unpaired head at the front of the corner only holds it for a cycle, and this
mutant is caught by the interface's rule at the tile links, not by anything at the block's
ports.

Mutants that change no output
-----------------------------

Both answers are reasoned arguments. Neither was proved with a solver.

``r16_corner_waits_reset`` resets ``head_waits`` to 1. The register is read only by
``head_ready``, and there only while ``count`` is not 0. Every reset edge clears ``count``, and
the first edge after the reset writes ``head_waits`` from the entries, ``count`` and the link, as
in ``rtl/``, whatever its old value. The copy's ``head_waits`` therefore differs only in cycles
in which ``count`` is 0, where ``head_ready`` is 0 in both, and the other registers never read it.
This holds whatever the port pops.

``r16_corner_stored_waits`` makes a stored paired head wait for its tail. The stored bit is read
only when ``head_waits`` is written for a head that was already in the buffer in the cycle before,
because it stays at the front or moves up after a pop. A head on ``inj_`` in cycle n is in the
buffer from cycle n + 1, so its stored bit can matter from cycle n + 2 on. The tile sends a
paired head's tail in cycle n + 1 (interface, Tile links), and the tile bench checks this in every
run. From cycle n + 2 the tail is in the buffer behind the head, ``count`` is at least 2, and
``head_ready`` is the same with the wait or without it. The argument takes the tile's rule as
given, and it holds because the tile and its corner leave reset on the same edge.

Results
-------

``make -j 2 -f flow/mutant_answers_r16.mk mutant-answers-r16`` with the build folder in
``/var/cache`` (two builds of two threads at a time) passed in 6 min 40 s. It passed again at the commit of this
paragraph (``make mutant-answers-r16``), after the store run's homes were made to answer
up to 14 cycles after the tail: the corner mutant ``r16_corner_arriving_inverted`` is now reported
first by the run's round-trip check, and the table gives that message.

===================================  ==============================================  ==================
copies or folder                     runs                                            result
===================================  ==============================================  ==================
``rtl/``, tile bench                 ``acquire_wait`` seeds 1 and 3, ``ordering``,   every run passes
                                     ``random +seed=1``
``rtl/``, store rate bench           ``stores +seed=1``, ``stalls +seed=1``,          every run passes
                                     ``edges +seed=1``
16 copies                            each its own catching run                       each fails with its
                                                                                     message
2 copies                             none, patch applied                             applied
===================================  ==============================================  ==================

The target was seen to fail on two bad inputs. With ``r16_corner_waits_ignored_RUN`` set to
``+test=stores +seed=1`` on the command line it stopped with exit 2 after 6 min 30 s, and every
other step passed::

    r16_corner_waits_ignored: passed +test=stores +seed=1 of the rate bench, which must fail

With ``R16_RTL`` set to the copy of ``r16_paired_reset_one``, ``mutant-answers-r16-rtl-tile``
failed all four tile runs and exited with 2.

With the two benches changed, we ran ``make acquire-wait``, ``acquire-wait-bad``,
``store-rate``, ``store-rate-bad``, ``entries-bench`` and ``entries-bench-bad`` again (folders
moved to ``/var/cache``), and each passed with the figures of its record (acquire waits of 12, 7
and 34 cycles, 852 of 1,011 heads paired in ``random +seed=1``, 0.5000 stores per cycle and
0.4000 on release 1.5's corner). On ``rtl/`` with assertions, at ``-O0``, the tile bench's twelve
runs of its design file and the three ``acquire_wait`` runs passed, and so did the store rate
bench's ``stores``, ``loads`` and ``all`` runs with seeds 1 and 2, ``all +seed=3``, ``edges``
with seeds 1 and 2 and ``stalls`` with seeds 1 to 3. Seeds 2 and 3 of ``stalls`` had 161 and 145
unpaired heads, 133 and 116 of which waited. The tile bench's ``ordering`` and ``reset +seed=4``
runs also passed in the four-state simulator.

Not covered
-----------

* Neither sign-off's configuration of the top nor ``make store-rate`` runs ``edges`` and
  ``stalls`` yet, so sign-off's mutants check does not see the three corner mutants that only
  they catch.
* The tile link check reads ``inj_valid`` and ``inj_flit`` inside the block, by name. It pins the
  interface's read-out rule for unpaired heads, which no port of the block shows (see `An unpaired
  head's wait`_).
* The two arguments above were not checked by a solver, and the reason for
  ``r16_corner_stored_waits`` rests on the tile's pairing rule.
* The new ``inj_flit`` check of the tile bench was not run on the tile's netlists, which sign-off's
  bench check also simulates.
* The tile mutants did not run the top benches, and the corner mutants did not run the tile
  benches, which cannot reach the corner.
