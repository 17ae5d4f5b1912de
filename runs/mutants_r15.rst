Surviving mutants of release 1.5 (mutants_r15)
==============================================

Release 1.5 counts a release grant of the same cycle in the ready bits (specification, "Release
1.5: the held-back entry"). Sign-off's mutants check met the bar on the further draws that we had
when this record was written: the top with ``--seed 2`` and ``--seed 3``, and the tile with
``--seed 2`` and ``--seed 3``. This record answers their survivors. Each draw was a
``signoff run signoff/LEVEL.toml --only mutants --seed N`` with its own output folder. We did not
run them again.

The default draws come from the release run. The tile's ``mutants.csv`` was written in time, and
its one survivor is listed below. The top's was not written yet, so it is not covered here.

==========  =====  ========  ===========  =============  ===========
level       seed   all       control      survivors      run time
==========  =====  ========  ===========  =============  ===========
amethyst_ni 2      PASS      PASS         5              862 s
amethyst_ni 3      PASS      PASS         7              953 s
ni_tile     2      PASS      PASS         1              194 s
ni_tile     3      PASS      PASS         4              274 s
==========  =====  ========  ===========  =============  ===========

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
It then runs the two proofs that answer the mutants that change no output
(``entry31-proof`` and ``mutant-proof-grant-slot``).

Top, seed 2
-----------

======  ====================================================  ==========  =====================================
number  change                                                answer      run or proof
======  ====================================================  ==========  =====================================
6       tile 3's ready bits need 2 free slots in the slot     caught      grant-cases bench ``+test=queue
        sum of ``resource_ok``, not 3 (no slot held back)                 +seed=3``
23      tile 3's entry 31 load-word gate output inverted      no output   ``entry31-proof``
                                                              changes     (``no_load_on_top``)
93      tile 7's thread 4 slot state loses its reset write    open        see below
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
20      tile 7's thread 4 sync slot keeps byte enable 7 set   open        see below
        when its request comes from the hold register
28      tile 2's entry 11 stays waiting outside reset         caught      fields bench ``+test=stale +seed=4``
97      tile 3's append tag and thread load with every load   open        see below
        or store, not only loads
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
2      6       thread 2's slot gate ignores ``scan_en``             open        see below
3      5       response data gate held open by ``core_rsp_valid``   open        see below
3      15      entry 31's load status bit 0 stuck at 1              no output   ``entry31-proof``
                                                                    changes     (``no_load_on_top``)
3      24      a held request replays with two free entries         open        see below
               instead of three while no ready bit is out
3      29      ``is_head`` not cleared when a load leaves its       open        see below
               entry
=====  ======  ===================================================  ==========  ========================

The tile's default draw of the release run has one survivor, 14: list 6's tail gate opens
without ``!rst_n``, so that tail register is not loaded in reset. It is open, see below.

Tile 15 is the same case as top 23. Tile 6 (seed 2) and tile 5, 24 and 29 (seed 3) are release
1.3's survivors with the same numbers, and we did not change their answers.

Results
-------

``make mutant-answers`` on this commit's RTL passed in 4 min 4 s with two jobs:

=========================  ============================================  ========================
copy or run                run                                           result
=========================  ============================================  ========================
rtl/                       the six catching runs listed above            every run passes
top2_6                     grant-cases ``+test=queue +seed=3``           FAIL, caught
top2_97                    entry-31 ``+test=acquire +seed=3``            FAIL, caught
top3_6                     link register ``+seed=1``                     FAIL, caught
top3_28                    fields ``+test=stale +seed=4``                FAIL, caught
top3_101                   tile ``+test=sync``                           FAIL, caught
top3_106                   tile ``+test=sync``                           FAIL, caught
top3_109                   configuration ``+seed=1``                     FAIL, caught
``mutant-proof-grant-slot``  induction from any state                   PASS
``entry31-proof``          1-induction, 15 assertions                    PASS
=========================  ============================================  ========================

Open
----

* Top 93 (seed 2) takes the reset out of the slot state's write. From the release 1.3 record's
  reading of the netlist, the mutant differs only at the first edge of a reset. A slot in
  acquire-wait can step to acquire-out there instead of clearing. The next reset edge clears it,
  so every reset of two cycles or more ends as without the mutant. The specification's minimum is
  16 cycles. We did not prove this. A proof needs both copies from one start state, with the
  reset held for two edges.
* Top 97 (seed 3) loads ``append_tid`` and ``append_tag`` with a store too. Both are read only
  while ``append`` is set. ``append`` is set only in the cycle after a load issued, and that load
  reloaded both registers at the same edge in either copy. ``tail`` takes ``append_tag`` in reset,
  and is read only for a list that is busy, and every list is empty after reset. So we expect the
  mutant to be equivalent. Sign-off's own proof did not decide it, and we did not write one.
* Top 20 (seed 3) needs a sync request of thread 4 held behind that thread's acquire or release,
  with byte enable 7 low, and its flit's byte enables checked. None of the tile benches, the
  fields bench included, sends that. We ran all twelve tile bench runs and the four fields runs on
  the copy, and all of them passed. A test for it was not written.
* Tile 14 (default draw) leaves list 6's tail register unloaded in reset. The tail is read only
  while its list is busy. Reset empties every list, and the append that makes a list busy loads
  its tail at the same edge. So we expect no output to change, but we did not prove it.
* Tile 6 (seed 2) differs only while ``scan_en`` is high, which the functional and capture modes
  hold at 0 (release 1.3 record). Tile 5, 24 and 29 (seed 3) stay as release 1.3 left them.
* The two new benches and the grant-cases bench are not extra benches of sign-off's
  configurations. Sign-off's draws therefore still count mutants 6 and 109 of the top and 6 of the
  top's seed 2 as survivors. A top bench that drives the same cases at the block's ports would make
  them count there. It was not written.
* The top's default draw was not answered, because the release run had not written it yet.
