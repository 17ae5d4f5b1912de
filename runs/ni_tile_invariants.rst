ni_tile: the invariants behind the top's two surviving mutants
===============================================================

The mutants check of ``release_2`` left two of the top's mutants alive. Both sit in a tile, and
both can only change the design's behaviour in a state that the ready rule is meant to exclude.

* Mutant 19 holds bit 5 of thread 4's next store count in tile 3 at 0. The bit is set only when a
  thread has 32 stores and releases waiting for an acknowledgment, or when the count wraps below 0.
* Mutant 101 removes ``main_entry[22]`` from the opcode write of entry 22 in tile 4, so that the
  sync port's write of that entry is no longer overridden by the main port's. The two differ only
  when both issue ports take entry 22 in one cycle, which needs that entry to be the last free one.
  In a reset cycle the entry is cleared at the same edge and written again when it is next
  taken, so a write there is never read.

Instead of a test for each, we proved the two invariants on the tile with SBY: the main and sync
issue ports never take one entry in the same cycle (``entries_apart``), and no thread's next
store count reaches 32 (``store_count_0`` to ``store_count_7``, one run per thread). Both are
stated for every cycle outside reset and for every entry, and each tile is the same module, so
they cover the mutated tile and thread too. The targets are ``make -f flow/invariants.mk invariants`` and ``invariants-bad``.

How the proofs are set up
-------------------------

The wrapper drives the tile with free core requests and free response contents, and holds its
other ports to the rules of "Amethyst-NI interface": the block starts in reset, ``scan_en`` is
low, an ``inj_credit`` pulse returns a slot of a flit that the corner buffer holds, a flit on
``ej_`` needs one of the 8 ejection credits, and neither arrives while the reset is in force. A
reset may come at any time and last any number of cycles. The tile's clock gates are read as
flop enables (``formal/invariants/gated_flops.py``), which is what a latch-based gate gives at
the rising edge. Each proof is a 1-induction with yices on the bit-level netlist, over the target
and ten lemmas that the proof must also show (since release 1.1 only the ``entries_apart`` run
shows the lemmas, below):

==  ==============================================================================================
0   the free-entry count plus the valid entries is at most 32
1   load data only in an answered valid entry, and a waiting entry is always valid
2   the depacketizer's head agrees with the entry it answers (opcode, thread, done bits)
3   ``direct_seen`` lies within ``ready_seen``, and ``input_idle`` is set exactly when no ready
    bit was seen
4   each store counter's zero and one flags match its count
5   a thread with a busy sync slot has no request on its way to the main port
6   with a ready bit out, at least two entries are free, one more if a ready bit was out in the
    last cycle too, and one fewer if a release was granted in the last cycle
7   with a ready bit out in the last cycle, at least two entries are free, or one if a release was
    granted in one of the last two cycles
8   the release granted in the last cycle holds its entry, and no response answers it yet
9   the release granted two cycles back still holds its entry
==  ==============================================================================================

The store proofs add, for their thread, that the store count equals the number of its stores and
releases that wait for an acknowledgment, and that it is at most 1 and 2 in the two cycles after
a grant to the thread. Lemma 7 is the heart of both: the main port takes the last free entry
only right after a release grant has taken the held-back one, and that grant's entry belongs to
another thread or to a thread whose count has just been zero.

Results
-------

The figures are from ``make -f flow/invariants.mk`` at commit 4c88a0b, the store proofs two at a
time (``-j2``), with the solver's time limit then at 1,800 s. The time of a proof is the
solver's elapsed time for its run.

===================  =========================  ========  ====================================
proof                result                     time      on the copy without the rule
===================  =========================  ========  ====================================
entries_apart        PASS                       31 s      FAIL for induction at lemma 7, 2 s
store_count_0        PASS                       213 s     FAIL for induction at lemma 6, 2 s
store_count_1        PASS                       478 s     as above
store_count_2        PASS                       536 s     as above
store_count_3        PASS                       1,582 s   as above
store_count_4        PASS                       398 s     as above
store_count_5        PASS                       536 s     as above
store_count_6        TIMEOUT, so FAIL           1,801 s   as above
store_count_7        PASS                       1,753 s   as above
===================  =========================  ========  ====================================

Thread 6's proof was still open when the limit ended it, and threads 3 and 7 took 1,582 s and
1,753 s, so the limit is now 3,600 s. A run of thread 6 with the new limit had not ended when
this record was written, and ``make invariants`` fails until it passes. Thread 4, the mutated
one, is proved, and so is ``entries_apart``.

The copies take out one rule each, by a ``sed`` on a copy of the RTL in the build folder. For
``entries_apart`` the release grant no longer counts the main port's request
(``grant_allowed`` asks for one free entry, two with a ready bit out), and for the store counts the
ready bits keep no entry back (``resource_ok`` asks for 1 in place of 2).

Release 1.1: the lemmas proved once
-----------------------------------

In ``release_4`` the store-count proofs of threads 0, 4 and 7 ended undecided at the 3,600 s
limit, and a second try of the three with 7,000 s was still open after 50 minutes. Each
store-count run proved the ten lemmas again beside its own thread's counts, so its induction
step had to show all thirteen properties at once.

Four other settings of the same run were tried on thread 0 (and 4 and 7) and none was decided
within 15 to 25 minutes: two solver seeds, the state kept as bit vectors, the netlist first
mapped to gates by ABC, and ABC's PDR, on each property and on their conjunction. We stopped
them once the split below was in.

The ``entries_apart`` run now proves the lemmas, as before, with its own invariant. A
store-count run takes the lemmas as assumptions (``LEMMAS_PROVED``) and asserts only its
thread's three properties. This holds because the lemmas are invariants of the same wrapper
under the same port rules, which the ``entries_apart`` run shows. Make starts the store-count
runs only after that run has passed, and ``make invariants`` fails if it does not.

``make invariants`` at the commit that brought the split, nine runs side by side with one other
proof beside them:

===================  ==============================  ==============================
proof                ``release_4``                   lemmas proved once
===================  ==============================  ==============================
entries_apart        PASS, 48 s                      PASS, 61 s
store_count_0        undecided at 3,600 s            PASS, 324 s
store_count_1        PASS, 2,416 s                   PASS, 289 s
store_count_2        PASS                            PASS, 149 s
store_count_3        PASS                            PASS, 113 s
store_count_4        undecided at 3,600 s            PASS, 342 s
store_count_5        PASS                            PASS, 122 s
store_count_6        PASS                            PASS, 124 s
store_count_7        undecided at 3,600 s            PASS, 66 s
===================  ==============================  ==============================

The whole target took 6 min 48 s, and ``make invariants-bad`` 42 s. In the release run
``release_5`` the same proofs passed again, ``entries_apart`` in 61 s and the store counts in 81
to 278 s, beside the project's other scripts.

On the copies both proofs still run as one, with the lemmas asserted, and each fails at
lemma 6 or 7 as before. Note that a store-count run alone, with the lemmas assumed, passes on
the copy without the ready rule (thread 0, tried once), because the assumed lemmas carry that
rule. Its proof therefore stands only together with the ``entries_apart`` run on the same RTL.

Open
----

* The proofs rest on the top keeping the tile's port rules (credits and resets), which is not
  proved here.
* On the copies the proofs fail at the lemma that restates the rule, not with a trace from reset
  to the target. A bounded search from reset on the first copy stalled at about step 22 of the
  35 or so that filling the table takes, so no such trace was seen.
* The reader skips the RTL's own concurrent assertions, which these runs do not prove.
* Sign-off's mutants check was not run again, and it still counts both mutants as survivors
  (29 of 30 and 19 of 20 in ``release_2``, against bars of 26 and 14).
* The wrapper has no flit or credit in the first cycle of a reset, where the top may still
  deliver one. With the minimum length of 16 cycles such a flit is cleared before the reset ends.
