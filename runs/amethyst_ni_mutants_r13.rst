Mutant draws for release 1.3 (mutants_r13)
===========================================

Release 1.2's RTL (the tracking table's next tags clear in reset) is signed off by the level
configurations, with the release 1.2 benches as extra benches. Sign-off's mutants check passes with
its default draw at both levels, but two other draws missed the bar: ``--seed 2`` at the top (24 of
30 and 13 of 20) and ``--seed 3`` at the tile (25 of 30). We wrote two new benches from the
interface, ran them as extra benches, and drew again. Every draw below now meets the bar of 85% of
30 and 70% of 20.

All runs are ``signoff run signoff/LEVEL.toml --only mutants [--seed N] -j 4`` with their own
``--out`` folder under ``build/tests-r13`` (``before_LEVEL_SEED`` and ``after_LEVEL_SEED``). The
draws were the same before and after, because the RTL did not change, so a mutant keeps its number.

Draws
-----

===========  =======  ===============  ===============  ==========  ==============
level        seed     all, before      control, before  all, after  control, after
===========  =======  ===============  ===============  ==========  ==============
ni_tile      default  30 of 30         20 of 20         30 of 30    20 of 20
ni_tile      2        29 of 30         20 of 20         29 of 30    20 of 20
ni_tile      3        25 of 30 (FAIL)  20 of 20         26 of 30    20 of 20
amethyst_ni  default  29 of 30         20 of 20         29 of 30    20 of 20
amethyst_ni  2        24 of 30 (FAIL)  13 of 20 (FAIL)  29 of 30    17 of 20
amethyst_ni  3        26 of 30         17 of 20         27 of 30    17 of 20
===========  =======  ===============  ===============  ==========  ==============

The counts leave out the mutants that sign-off proved equivalent (none to three a draw). The
check's lines of the final draws are in ``runs/excerpts/mutants_r13_ni_tile.txt`` and
``runs/excerpts/mutants_r13_amethyst_ni.txt``. The top's draw with ``--seed 3`` also gained
mutant 2 (bit 36 of entry 23's load word in tile 4, caught by ``reset`` seed 6). Its other six
survivors (6, 20, 27, 97, 106 and 109 of that draw) were not looked at.

The new benches
---------------

``tests/ni_tile_fields_tb.sv`` (``ni_tile_fields_tb``) drives the tile alone and checks it with the
reference model (``model/ni_ref_pkg.sv``), which holds the interface's ordering rules, the flit
fields and the responses. It has two tests:

* ``fields`` plays, for each thread in turn, rounds of an acquire with a store held behind it, a
  load, a store, a release with a load held behind it, first with random values and then with
  their complements, and then 200 random requests. It fails unless every bit below was taken both
  ways at the core port.
* ``stale`` fills the table with the homes' answers held, lets it drain, and then sends a copy of
  the last response to every tag that was used, once with each of the four response types. The
  interface has the tile drop a response whose tag names no valid entry and pulse ``cfg_error``,
  and the model counts the drops against the pulses.

=================  ==========================================================================
field              bits driven to 0 and to 1 in a taken request (``fields`` runs)
=================  ==========================================================================
``core_req_tid``   2:0
``core_req_op``    1:0
``core_req_addr``  47:0, bit 30 included, in every opcode
``core_req_data``  63:0, in stores, where the tail flit shows them
``core_req_be``    7:0
hold registers     address 47:0 and byte enables 7:0 of a request held behind an acquire
                   or release, and data 63:0 of such a store, in each of the eight threads
sync slots         address 47:0 and byte enables 7:0 of an acquire or release, in each thread
=================  ==========================================================================

Both ``fields`` runs reached every bit (392 requests, 64 of them held). With
``+clear_address_bit=30``, which clears that bit in every request, the run fails as it must::

    BENCH FAIL cycle 2452: request fields not driven both ways: core_req_addr[30] never 1 held addr
    of thread 0[30] never 1 sync addr of thread 0[30] never 1 ...

``tests/amethyst_ni_order_tb.sv`` (``amethyst_ni_order_tb``) plays the cores, the router, the homes
and the remote handlers of the top. It keeps every access from the core port to its last response
and judges the block with these checkers:

==================  ===========================================================================
checker             fails when
==================  ===========================================================================
ordering error      a flit leaves before the result of an earlier acquire of its thread, or
                    before the grant of an earlier release, an acquire leaves while an earlier
                    release of its thread is not acknowledged, a release leaves or completes
                    before an earlier load or store completed, or a load or store overtakes an
                    earlier one
leak                with every answer held, an idle tile does not take ``TRACK_DEPTH`` - 1
                    accesses (one entry is held back for the sync slots, and the last access
                    is let in while no ready bit is out), or a flit carries a tag that an
                    open access holds while the bench's accounting has tags free
tags                a flit carries a tag beyond the table, or one still held, with the table
                    full
fairness error      the core port returns a load of a thread while a thread between it and the
                    last one served in round-robin order had its data for 20 cycles, or a mesh
                    port sends a tile's request while a tile between it and the last one served
                    had a request waiting for 20 cycles
timing              a release completes more than 7 bench cycles (the specification's six
                    edges) after the response that freed it, with nothing contending, a tile
                    alone takes fewer than 0.95 loads a cycle, or two responses that both
                    ports deliver to one tile in one cycle are taken in different cycles
responses, credits  as in the release 1.2 reset bench
==================  ===========================================================================

========================  ===================================================================
run                       what it does
========================  ===================================================================
``order``, seeds 1 and 5  releases followed at once by acquires in every thread, mixed
                          traffic (seed 5 with answers up to 66 cycles late), and two fills
                          of every table, each with a release granted into the held-back
                          entry
``turns``, seed 2         loads of all threads whose oldest answers come last, with release
                          completions and acquire results among them, slow request credits
                          under the reset port map and under ``0xA1``, ``0x5E`` and ``0xFF``
``timing``, seed 4        the release grant delay after a load and after a store in every
                          thread of every tile, paired responses to each tile, each tile's
                          load rate, release grants into entries 3 to 0, and a fill
``reset``, seeds 3 and 6  every sync slot state and a busy hold register in every tile at two
                          mid-traffic resets (seed 6 from random register values), then an
                          acquire, load, store and release in every thread
========================  ===================================================================

On the RTL every run passes in 0.4 to 1.5 s. The ``timing`` run measured a release delay of 7
bench cycles in every case and a load rate of 1.000 in every tile.

Survivors and answers
---------------------

=======  ==========================================================  =====================================
mutant   change                                                      answer
=======  ==========================================================  =====================================
top 8    port 1's round-robin pick of tile 5 ignores tile 0          caught by ``turns``: under another
                                                                     port map a flit matches no request
top 20   tile 0's sync tag has bit 0 set when the sync takes entry   caught by ``timing``: a release
         0 or 2                                                      carries tag 1, which a store holds
top 22   tile 6's turn does not move past thread 3                   caught by ``turns`` (fairness error)
top 23   tile 3's entry 31 load-data gate inverted                   open, see below
top 26   tile 6's entry 11 stays valid after a non-load response     caught by ``reset`` seed 3 (leak)
top 29   tile 3's thread 4 ``load_one`` stuck at 0                   caught by ``timing``: a release 8
                                                                     cycles after the load data
top 92   tile 7's ``credit_seen`` stuck at 0                         caught by ``timing``: tile 7 loads at
                                                                     0.81 a cycle
top 93   tile 7's thread 4 sync slot leaves acquire-wait in reset    not catchable with a reset of the
                                                                     minimum length, see below
top 97   tile 4's acquire send ignores the free-entry test           open, see below
top 100  tile 1's link register takes one response where both fit    caught by ``timing`` (paired
                                                                     responses)
top 104  tile 5's acquire send ignores a release grant in the cycle  equivalent, proved below
top 106  tile 1's turn moves in a cycle without a load               caught by ``turns`` (fairness error)
top 109  the same in tile 2                                          caught by ``turns`` (fairness error)
tile 6   thread 2's sync slot gate ignores ``scan_en`` (seed 2)      not catchable in the functional
                                                                     modes, see below
tile 11  entry 14's waiting bit stays set after its response         caught by ``stale`` seed 4: an
         (seed 3)                                                    acquire result to a free entry
                                                                     reaches the core
=======  ==========================================================  =====================================

The runs named are those of the draws' ``mutants.csv`` after the change. Their logs say::

    leak: release #755 of tile 6 thread 7 carries tag 0, which store #723 of tile 6 thread 1 still
    holds, while the accounting has tags 1 11 free: an entry that a response freed is still held,
    or the tag is wrong
    fairness error: tile 6 returned a load of thread 5 after thread 3 while thread 4 had its data
    for 68 cycles
    release #75 of tile 3 thread 4 completed 8 cycles after the response that freed it, 7 at most
    load rate: tile 7 sent 96 loads in 119 cycles, 0.81 a cycle where it must take one
    pairs: the responses that both ports delivered to tile 1 in one cycle were taken in different
    cycles (credits in cycles 1511 and 1512)
    REF FAIL tile: acquire response to thread 0 with none outstanding (status 0 data 0000000000000000)

Before the draws we had run each bench by hand on the before draws' flattened RTL (built with the
options of their ``mutants/bench0/build.log.cmd``, with ``+signoff_mutant=N``), with the same
results.

Mutant 26 does not show as a short table. The free count is kept apart from the valid bits, so the
tile still takes 31 accesses, which then fill every entry but 11. The free count says that one
entry is left, and a release granted into it finds none and carries tag 0, which a store holds,
while the bench's accounting has tag 11 free. That is why every fill in the bench ends with a
release granted into the held-back entry. Mutant 20 is reported by the same check, because a wrong
tag and a leaked entry look alike at the port.

Mutant 8 shows only when tiles 0 and 5 both wait on port 1, tiles 1 to 4 do not, and the turn has
wrapped past tile 7. The reset port map never puts tile 0 on port 1, so the bench writes PORT_MAP
through AXI4-Lite while the tiles are idle. Mutant 20 needs a sync request in entry 0 or 2, so the
``timing`` run fills the table with stores, parks six releases and grants them one at a time after
the lowest entries were freed. The lowest tag that a sync request carried in that run was 0.

Mutant 104 changes ``acquire_go = acquire_ok && !(|grant)`` to ``acquire_go = acquire_ok``.
``acquire_go`` is read in three places, and with a grant in the cycle none of them changes:
``sync_pick`` is then ``grant``, ``sync_valid`` is 1 either way, and the slot transition
``SLOT_ACQUIRE_WAIT`` to ``SLOT_ACQUIRE_OUT`` needs ``sync_pick[t]``, which is ``grant[t]``. A grant
goes only to a thread whose slot holds a release, which ``make -f flow/mutant_proofs.mk
mutant-proofs`` proves by induction from any state (``formal/mutants/ni_tile_grant_slot.sby``,
PASS in 4 s), and the same proof fails in its base case on a copy whose grant ignores the slot
(FAIL, as it must). So the mutant changes no register and no output, and no ordering checker can
report it. We showed instead that the ordering checker reports a real fault of this kind: a
hand-made copy of the RTL under ``build/tests-r13/hand/acquire_early``, whose acquire does not wait
for the release acknowledgment, fails ``order`` seed 1 with::

    BENCH FAIL cycle 102: ordering error: acquire #124 of tile 4 thread 1 sent while the earlier
    release #103 of tile 4 thread 1 is not acknowledged

A Yosys ``equiv_simple`` run of the request port against the mutated copy matched 3,845 of 3,847
points, every register included. The two left are ``acquire_go`` and ``resource_ok``, which the
matching cut at the changed wire. We did not count that run as a proof.

Why 93 did not show
-------------------

In the flattened top the slot state of tile 7's thread 4 is written by one ``always`` block, the
reset write first and each transition after it, and the later write wins::

    if (_07524_)
      \u_tile7.u_request_port.slot_state [3'h4] <= 2'h0;
    ...
    if (_19708_)
      \u_tile7.u_request_port.slot_state [3'h4] <= 2'h3;

The first is the reset write and the second the step from acquire-wait (2) to acquire-out (3),
whose enable ``_19708_`` is ``reset_n`` and the step's condition. The mutant takes ``reset_n`` out of
that enable only. In reset the slot can be in acquire-wait only at the first reset edge, because
nothing loads a slot while the input and hold registers are reset. If an acquire send fires at that edge, the mutant leaves the slot in
acquire-out, but at the second reset edge the reset write clears it and the transition write is
not enabled (the state is no longer acquire-wait). Every reset of two cycles or more therefore
ends with the slot empty, as without the mutant, and the interface's minimum is 16. The release 1.2
bench reset with sync operations in flight, and so does ``reset`` here with every slot state in
every tile, but no reset of the minimum length can show it. Only a one-cycle reset could, which the
interface does not allow and whose outcome it does not give. This is reasoned from the netlist and
was not run as a proof.

Open and set aside
------------------

* Top 19 in the default draw is the survivor of release 1.2, bit 5 of a store count, which the
  store-count proof of the record "ni_tile: the invariants behind the top's two surviving mutants"
  covers. It was not run again.

* Top 23 and tile 15 (seed 3) change only a load held in entry 31. Loads take the lowest free
  entry and sync requests the highest, so a load lands in entry 31 only when all others are in
  use. We tried to prove that it never does, with the tile's invariant wrapper and its ten proved
  lemmas taken as assumptions (a trial under ``build/tests-r13/proofs/entry31``, not committed):
  the base case passes, and the induction step fails at depth 1 and at depth 6. Its trace starts
  from a state that keeps the lemmas, grants two releases in consecutive cycles while ready bits
  are out, and then issues a store with two free entries and a load with one, which takes entry 31.
  We did not find out whether that state can be reached from reset. A trial tile run that streamed
  loads at a nearly full table, with releases in two threads and answer delays of 16 to 32 cycles,
  put no load in entry 31, and a bounded search from reset with the same wrapper had reached 23
  cycles, too few to fill the table, when we stopped it after 15 minutes. Both mutants stay open.
  If that state can be reached, a load is let in
  after grants took the held-back entry, which the interface's rule that new requests wait until
  an entry is held back again does not allow, so the trace is worth a test of its own.
* Top 97 lets an acquire be sent with fewer than three free entries. The interface keeps one entry
  back for the sync slots, acquires included, so this is not an ordering or accounting fault by
  itself. It would show as a release grant one cycle late when the acquire took the held-back
  entry, which we did not build. Open.
* Tile 6 (seed 2) differs only while ``scan_en`` is high. In the functional and capture modes the
  specification holds ``scan_en`` at 0, and then the stuck-at-0 test enable equals the real one,
  so no test in those modes can tell them apart. In shift the RTL has no chains. We kept the
  argument of the release 1.2 record and did not run the netlist's scan shift on such a copy.
* Tile 5, 24 and 29 (seed 3) remain survivors. 29 keeps ``is_head`` set on a freed entry, which is
  read only together with ``data_valid``, and that is 0 in a free entry (lemma 1 of the tile's
  invariant proofs), so we expect it to be equivalent. 5 keeps the response data register's gate
  open, which only reloads 0 while no response is out. 24 lets a held request replay with two free
  entries instead of three when no ready bit is out. None of the three was proved or tested.

Coverage and the function checks
---------------------------------

Coverage stays where it was. The two branches that the top misses are the two ``cond_then`` of
``ni_top_config.sv`` lines 192 and 197, which the locked bench leaves as well.

===========  =================  ==================  =====================
level        lines              branches            ``bench,design``
===========  =================  ==================  =====================
ni_tile      417 of 417 (100%)  205 of 205 (100%)   PASS, 15 and 14 items
amethyst_ni  783 of 783 (100%)  353 of 355 (99.4%)  PASS, 15 and 14 items
===========  =================  ==================  =====================

Commands
--------

::

    signoff run signoff/ni_tile.toml --only mutants --seed 3 -j 4 --out build/tests-r13/after_ni_tile_3
    signoff run signoff/amethyst_ni.toml --only mutants --seed 2 -j 4 --out build/tests-r13/after_amethyst_ni_2
    signoff run signoff/amethyst_ni.toml --only coverage -j 4 --out build/tests-r13/after_amethyst_ni_coverage
    signoff run signoff/amethyst_ni.toml --only bench,design -j 4 --out build/tests-r13/after_amethyst_ni_bench
    make -f flow/mutant_proofs.mk mutant-proofs

and the same for the other seeds and the tile.

Weaknesses
----------

* The extra benches count for the coverage and mutants checks only. A release run counts the
  locked benches alone, which still leave every survivor above.
* The fairness checks allow a margin of 20 cycles, and the timing checks run only where nothing
  contends. A fault that moves a turn by a cycle or two, or slows a release only under contention,
  is not seen.
* The leak check reads the resource rule of the interface as complete: an idle tile with every
  answer held takes ``TRACK_DEPTH`` - 1 accesses. The interface says that it does not give the
  exact fill level, so this number is the RTL's at rest, which we reasoned from the rule and
  measured, not a figure of the interface.
* The mutants that stay survivors were judged by reasoning and by hand runs, apart from the
  grant proof. The top's draw with ``--seed 3`` keeps six survivors that we did not look at.
