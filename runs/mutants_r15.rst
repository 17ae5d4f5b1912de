Surviving mutants of release 1.5 (mutants_r15)
==============================================

Release 1.5 counts a release grant of the same cycle in the ready bits (specification, "Release
1.5: the held-back entry"). Sign-off's mutants check met the bar on the further draws that we had
when this record was written: the top with ``--seed 2`` and ``--seed 3``, and the tile with
``--seed 2`` and ``--seed 3``. This record answers their survivors. Each draw was a
``signoff run signoff/LEVEL.toml --only mutants --seed N`` with its own output folder. We did not
run them again.

The default draws come from the release run. Their survivors are listed under `Default draws`_.

===========  =====  ========  ===========  =============  ===========
level        seed   all       control      survivors      run time
===========  =====  ========  ===========  =============  ===========
amethyst_ni  2      PASS      PASS         5              862 s
amethyst_ni  3      PASS      PASS         7              953 s
ni_tile      2      PASS      PASS         1              194 s
ni_tile      3      PASS      PASS         4              274 s
===========  =====  ========  ===========  =============  ===========

The check's notes give 76.7% (all) and 70.0% (control) for the top's seed 2 by its own bench
alone, 80.0% and 80.0% for seed 3, 93.3% and 100% for the tile's seed 2, and 83.3% and 100% for
its seed 3.

How a survivor is answered
--------------------------

For each survivor we wrote the mutation as a ``sed`` edit of a copy of ``rtl/`` and ran the bench
that should see it. A top mutant sits in one tile instance, and the same edit of the tile's module
is that mutant as the tile benches see it. The top's mutants run only the top's benches, so a tile
bench can catch what they miss. The copies are built without assertions, as sign-off builds its
mutants, so only a bench check can catch them.

``make mutant-answers`` (``flow/mutant_answers.mk``) builds every copy under
``build/mutant_answers``, runs its catching run, and fails when a copy passes it. It also runs
``rtl/`` on every catching run, built with its assertions, and fails if one of those runs fails.
It then runs the proofs that answer the mutants that change no output: ``entry31-proof``,
``mutant-proof-grant-slot`` and one ``mutant-proof-r15`` proof per mutant (see `Proofs`_).

Top, seed 2
-----------

======  ====================================================  ==========  =====================================
number  change                                                answer      run or proof
======  ====================================================  ==========  =====================================
6       tile 3's ready bits need 2 free slots in the slot     caught      grant-cases bench ``+test=queue
        sum of ``resource_ok``, not 3 (no slot held back)                 +seed=3``
23      tile 3's entry 31 load-word gate output inverted      no output   ``entry31-proof``
                                                              changes     (``no_load_on_top``)
93      tile 7's thread 4 slot steps from acquire-wait to     no output   ``mutant-proof-r15-top2_93``
        acquire-out at a reset edge                           changes     (resets of two cycles or more)
97      tile 4's acquire sent without its free-entry test     caught      entry-31 bench ``+test=acquire
                                                                          +seed=3``
104     tile 5's acquire send ignores a grant in the cycle    no output   ``mutant-proof-grant-slot``
                                                              changes
======  ====================================================  ==========  =====================================

Mutants 97 and 104 are the same mutants as in "Mutant draws for release 1.3 (mutants_r13)", and 97
is the ``acquire`` copy of "ni_tile: a load in the held-back entry 31". Its answer still holds on
release 1.5. The acquire takes the held-back entry, and a release that falls due then is granted
a cycle late::

    BENCH FAIL cycle 2353: release #3 of thread 4 granted in cycle 2343, 1 cycle(s) late, while
    no other grant had taken the held-back entry (rule strict)

Mutant 104 is equivalent by the release 1.3 argument. ``acquire_go`` only changes ``sync_pick``
and the acquire-wait step in a cycle with a grant, and a grant goes only to a thread whose slot
holds a release. The grant-slot proof passes again on release 1.5's RTL.

Mutant 23 changes only the load word of entry 31. With release 1.5 no load takes entry 31, which
the entry-31 induction proves (``no_load_on_top``, PASS again on ``rtl/``). So the entry's data is
never read by a load return. We reuse the record of the held-back entry for this.

Mutant 6 lets a store take the held-back slot. The grant-cases bench reads the slot count at the
request port and says so::

    BENCH FAIL cycle 27: a 2-flit request issued with 4 free slots and ready bits out, so it took
    the held-back slot

That bench reads signals inside the tile, so it runs on RTL copies only and is not an extra bench
of sign-off.

Top, seed 3
-----------

======  ====================================================  ==========  =====================================
number  change                                                answer      run or proof
======  ====================================================  ==========  =====================================
6       link register 0 takes port 1 only with room for two   caught      new link register bench
                                                                          ``+seed=1``
20      tile 7's thread 4 sync slot keeps byte enable 7 set   caught      new sync pairs bench ``+test=pairs
        when its request comes from the hold register                     +seed=1``
28      tile 2's entry 11 stays waiting outside reset         caught      fields bench ``+test=stale +seed=4``
97      tile 3's append tag and thread load with every load   no output   ``mutant-proof-r15-top3_97``
        or store, not only loads                              changes
101     tile 3's thread 5 moves a held sync request into      caught      tile bench ``+test=sync``
        its slot only while the slot is busy
106     tile 4's packetizer never bypasses the injection      caught      tile bench ``+test=sync``
        queue
109     NODE_MAP0 written whenever the write address names    caught      new configuration bench
        it, also before the data has come                                 ``+seed=1``
======  ====================================================  ==========  =====================================

Mutants 101 and 106 are caught by the locked tile bench. Mutant 101 overwrites a busy slot's
address with the held release, and 106 makes the sync test's bench checks fail (nine errors)::

    REF FAIL tile: flit of #56 thread 5 release addr a5c33a5c7e28 carries address a5c33a5c7e68 be ff

Mutant 28 is caught by the stale test of the fields bench, the way release 1.3's tile mutant 11
was. With assertions on, the tracking table's own assertion (a response for tag 11 with no entry
waiting) stops the run first. Without them the reference model reports the response::

    REF FAIL tile: acquire response to thread 0 with none outstanding (status 0 data 0000000000000000)

Mutants 6 and 109 are in the top's own logic, where no tile bench reaches, so we wrote two module
benches. ``tests/ni_top_link_register_tb.sv`` drives both offers with random responses and returns
the tile's credits after 1 to 2 or 1 to 12 cycles. It computes the expected takes from the
interface's row "Both mesh ports deliver a response for one tile in one cycle". The register has
room for two unless the spare entry is full, and never for more than the tile's credits. With room
for one of two offers, the port passed over last time is taken. The bench also checks that every
taken response reaches the link, with a pair allowed in either order. ``+seed=1`` takes 15,623
responses and meets room for one of two offers in 6,688 cycles. The copy fails with::

    BENCH FAIL cycle 20: offers 10 with 3 credits and 2 held, turn at port 1: took 00, expected 10

``tests/ni_top_config_tb.sv`` drives ``ni_top_config`` and the clock divider. It makes 400 writes
to the seven settings registers with random strobes. Each write sends the address first, both
together, or the data first, with one to three ``cfg_clk`` edges between them. After each write
the bench reads every register back. It also checks the settings outputs in every ``cfg_clk``
cycle, except for the register being written. The copy fails when a data-first write follows a
write to NODE_MAP0::

    BENCH FAIL cycle 168: during a write to 018: NODE_MAP0 f2cbfb, written 0c5240

Tile, seeds 2 and 3
-------------------

=====  ======  ===================================================  ==========  ========================
seed   number  change                                               answer      run or proof
=====  ======  ===================================================  ==========  ========================
2      6       thread 2's slot gate ignores ``scan_en``             no output   ``mutant-proof-r15-tile2_6``
                                                                    changes     (``scan_en`` at 0)
3      5       response data gate held open by ``core_rsp_valid``   no output   ``mutant-proof-r15-tile3_5``
                                                                    changes     (resets of two cycles or more)
3      15      entry 31's load status bit 0 stuck at 1              no output   ``entry31-proof``
                                                                    changes     (``no_load_on_top``)
3      24      a held request replays with two free entries         caught      new sync pairs bench
               instead of three while no ready bit is out                       ``+test=replay +seed=1``
3      29      ``is_head`` not cleared when a load leaves entry 1   no output   ``mutant-proof-r15-tile3_29``
                                                                    changes     (answers only to waiting
                                                                                entries)
=====  ======  ===================================================  ==========  ========================

The tile's default draw of the release run has one survivor, 14: list 6's tail gate opens
without ``!rst_n``, so that tail register is not loaded in reset. No output changes
(``mutant-proof-r15-tile_14``).

Tile 15 is the same case as top 23. Tile 6 (seed 2) and tile 5, 24 and 29 (seed 3) are release
1.3's survivors with the same numbers, which that record left open.

Default draws
-------------

The release run's draw of the top passed with 29 of 30 and 20 of 20, and four mutants were proved
equivalent by sign-off. Its one survivor is 19, bit 5 of tile 3's thread 4 store count stuck at 0
where the count is written. It is release 1.3's survivor with the same number. The store-count
proof of the tile's invariants asserts exactly that this bit of ``store_next`` is never set, so the
mutant changes nothing. ``make mutant-answers-long`` runs that proof with the lemmas' proof before
it. On this RTL it passed in 10 min 32 s (lemmas 186 s, store count 439 s), which is too long for
``mutant-answers`` and CI. The proof assumes, as the tile's invariant proofs do, that the link
partners keep to their credits and that ``scan_en`` is 0.

Held sync requests and replays
------------------------------

``tests/ni_tile_sync_pairs_tb.sv`` drives the tile alone, with the reference model checking every
flit and response. Whenever a thread's acquire or release is taken, the bench offers a second
request of the same thread in the next cycle. The interface lets the ready bit fall only at the
edge after the one that took the first request, so the second one is taken as well and waits in
the hold register. The homes answer after random delays.

* ``pairs`` makes the second request an acquire or a release, with random byte enables in both.
  ``+seed=1`` holds 172 to 180 sync requests a thread behind the thread's own, 69 to 102 of them
  with byte enable 7 low. The run fails if a thread has none with byte enable 7 low.
* ``replay`` makes it a load or store and answers after 40 to 90 cycles, so that the table fills.
  It reads the request port and fails when a held request replays with fewer than three free
  entries and four free slots (four and six while a ready bit is out). ``+seed=1`` has 434
  replays, 23 of them at exactly three free entries, and 50 cycles where a replay was due but
  waited at two free entries. The run fails if it meets no such cycle.

The copy of top 20 fails ``pairs`` in the model's flit check, because thread 4's second request
leaves with byte enable 7 set::

    REF FAIL tile: flit of #3 thread 4 acquire addr e0f45f36e7d0 carries address e0f45f36e7d0 be fe

The copy of tile 24 fails ``replay``::

    BENCH FAIL cycle 1178: a held request replayed with 2 free entries and 8 free slots, ready bits
    not out

Tile 24 changes only when a held request leaves. A replay at two free entries with no ready bit
out still leaves the held-back entry, because an acquire needs three, so the port's rules hold
either way and only the flit comes earlier. The interface leaves that fill level open, so the
``replay`` check holds the tile to the request port's own rule, and it reads signals inside the
tile. Like the grant-cases bench, it runs on RTL copies only.

Proofs
------

Six survivors change no output. For each we put the RTL module beside a copy with the mutation
written in, renamed to ``<module>_mutant``, and drive both with the same free inputs
(``formal/mutants_r15``). The proof asserts that every output agrees, and adds lemmas on the
registers of the two copies so that the induction closes in one step. It starts from zeros, as
sign-off's own proof does. Gated flops are moved onto enables as in the tile's invariant proofs.
``scan_en`` is held at 0, as sign-off holds the scan inputs and as the functional and capture
modes set it.

=========  =============================  ======================================================
mutant     pair                           lemmas and assumptions
=========  =============================  ======================================================
top 97     tracking table                 All registers agree, except that the append tag and
(seed 3)                                  thread may differ while no append is due, and a tail
                                          while its list is empty.
tile 14    tracking table                 All registers agree, except a tail while its list is
(default)                                 empty.
tile 29    tracking table                 All registers agree, except ``is_head`` of a free entry.
(seed 3)                                  A free entry holds no data. Outside reset an answer
                                          names a valid entry that waits for it (assumed).
top 93     request port                   All registers agree, except a slot that is acquire-out
(seed 2)                                  in the mutant and empty in the RTL right after the first
                                          edge of a reset. A reset lasts two cycles or more
                                          (assumed).
tile 5     tracking table, response       The response registers agree, and the data register
(seed 3)   register and its copy          is 0 without a response, except right after the first
                                          reset edge. The copy shares the RTL's table. A reset
                                          lasts two cycles or more (assumed).
tile 6     clock gate                     The two latches agree. The latches start open.
(seed 2)
=========  =============================  ======================================================

The assumption of tile 29 is lemma 2 of the tile's invariant proofs (the record "ni_tile: the
invariants behind the top's two surviving mutants"), which the tile itself meets. We ran
``make -f flow/invariants.mk invariant-entries_apart`` again on this RTL, and it proved the ten
lemmas in 2 min 19 s. The reset assumption of top 93 and tile 5 is weaker than the
specification's minimum of 16 cycles. Both mutants do differ after a reset of one cycle. At top
93 a slot whose acquire goes out at that edge stays acquire-out, and its thread waits for a result
that never comes. At tile 5 the data register keeps a load word while ``core_rsp_valid`` is low,
where the interface leaves ``core_rsp_data`` open. This is why sign-off's proof, which takes any
reset, does not replace them. Tile 6 differs only while ``scan_en`` is high. We did not run the
netlist's scan shift on a copy with this mutant, which would need a synthesized copy.

Each proof was also seen to fail. ``mutant-answers-proofs-bad`` runs a search of 10 steps from
zeros with only the outputs asserted, and needs it to find a trace where they differ. It runs on a
table copy whose list 6 tail never takes an append (with the lemmas of tile 14), on tile 29
without its assumption, on top 93 and tile 5 with one-cycle resets allowed, and on tile 6 with
``scan_en`` free. Every search found a trace within 1 to 5 steps.

Results
-------

``make mutant-answers`` on this commit's RTL passed in 3 min 37 s with four jobs:

=============================  ==========================================  =====================
copy, run or proof             run                                         result
=============================  ==========================================  =====================
rtl/                           the eight catching runs listed above        every run passes
top2_6                         grant-cases ``+test=queue +seed=3``         FAIL, caught
top2_97                        entry-31 ``+test=acquire +seed=3``          FAIL, caught
top3_6                         link register ``+seed=1``                   FAIL, caught
top3_20                        sync pairs ``+test=pairs +seed=1``          FAIL, caught
top3_28                        fields ``+test=stale +seed=4``              FAIL, caught
top3_101                       tile ``+test=sync``                         FAIL, caught
top3_106                       tile ``+test=sync``                         FAIL, caught
top3_109                       configuration ``+seed=1``                   FAIL, caught
tile3_24                       sync pairs ``+test=replay +seed=1``         FAIL, caught
``mutant-proof-grant-slot``    induction from any state                    PASS
``entry31-proof``              1-induction, 15 assertions                  PASS
``mutant-proof-r15-top3_97``   1-induction                                 PASS, 32 s
``mutant-proof-r15-tile_14``   1-induction                                 PASS, 27 s
``mutant-proof-r15-tile3_29``  1-induction                                 PASS, 33 s
``mutant-proof-r15-top2_93``   1-induction                                 PASS, 48 s
``mutant-proof-r15-tile3_5``   1-induction                                 PASS, 1 s
``mutant-proof-r15-tile2_6``   1-induction                                 PASS, 0 s
five searches on bad inputs    10 steps, outputs only                      FAIL each, as needed
=============================  ==========================================  =====================

The times are the solver's, with four proofs running side by side.

Open
----

* The four proofs on the tracking table and the request port take 27 to 48 s each, longer than
  we wanted for a CI step. Word-level models were faster than bit-level ones (27 s against
  101 s for top 97), and other solver options did not help.
* Top 93 and tile 5 are proved only for resets of two cycles or more, and tile 29 only with the
  tile's answer rule as an assumption. Sign-off will keep counting them as survivors.
* The tile 24 check is white-box and pins a fill level that the interface leaves open.
* The new benches, the grant-cases bench and the two top module benches are not extra benches of
  sign-off's configurations. Sign-off's draws therefore still count top 6 and 109 (seed 3),
  top 6 (seed 2), top 20 (seed 3) and tile 24 (seed 3) as survivors. A top bench that drives the
  same cases at the block's ports would make them count there. It was not written.
* Top 19 of the default draw is answered by a proof that runs outside ``mutant-answers`` and CI.
  Sign-off keeps counting it as a survivor.
