ni_tile: a load in the held-back entry 31
==========================================

Loads and stores take the lowest free tracking entry and the sync port takes the highest, and the
ready bits keep one entry back for a release grant ("Amethyst-NI interface", Core requests and
responses, and the row "A release grant when the tracking table or injection queue is otherwise
full" of Where requests meet). "Mutant draws for release 1.3 (mutants_r13)" left open whether a
load can ever reach entry 31, because an induction step had failed on a state that nobody knew to
be reachable. It is reachable from reset. A load can land in entry 31, and the table can fill with
no entry held back, when a release grant takes the held-back entry in a cycle in which ready bits
are out. The ready bits count that grant one edge late, so one more request is taken after it.

Cause
-----

``resource_ok`` in ``ni_tile_request_port.sv`` counts the request in the input register, the one
that a ready bit may still let in, and an acquire that may be sent, but not a release grant of
the same cycle. A grant in cycle *c* takes the held-back entry at the end of *c*, while the ready
bits written at that edge were computed without it. A request taken at the end of *c* + 1 under
those bits then takes the last free entry. The table below is variant 76 of the bench's edge test
(``+test=edge +seed=1 +variant=76``), read inside the tile. The fill left entry 29 free, the
first releases of threads 0 and 5 hold entries 30 and 31, and their second releases are parked.

=====  ============  ==========  ============================  =====================================
cycle  free entries  ready bits  issue                         responses at the head stage
=====  ============  ==========  ============================  =====================================
97     1             none        none                          store ack, entry 27
98     2             6 threads   grant thread 0, entry 29      release ack, entry 30 (thread 0)
99     2             6 threads   grant thread 5, entry 30      release ack, entry 31 (thread 5)
100    2             7 threads   store, entry 27               none
101    1             none        load, entry 31                none
102    0             none        none                          none
=====  ============  ==========  ============================  =====================================

This is the trace of the failed induction step: two grants in consecutive cycles with ready bits
out, a store with two free entries and a load with one. The bench reports it as::

    BENCH FAIL cycle 106: load #101 of thread 7 took the last free entry (tag 31), taken at the
    end of cycle 100 with no release grant at that edge (rule strict)

One grant is enough. In variant 0 a release acknowledgment frees entry 31 in cycle 98, in which
the parked release of its thread is granted into entry 29. The ready bits stay out, a store taken
at the end of cycle 98 takes entry 27, and a load taken at the end of cycle 99 takes entry 31.

The interface says that after the grant takes the held-back entry, new requests are not taken
until an entry is held back again, so we count this as a fault of the RTL against that row. It
is not an ordering or accounting error: every load returns its data, and a grant that then finds
the table full waits, as the same row allows for a second grant. What the held-back entry is for
("Amethyst-NI specification", Pipelines, Core request) is lost, though. A release that becomes due
right after such a grant can wait a cycle, because the grant logic keeps an entry for the request
that the late ready bits may still let in. The bench sees that at the core port::

    BENCH FAIL cycle 8979: release #3 of thread 4 granted in cycle 8969, 1 cycle(s) late, while
    no other grant had taken the held-back entry (rule strict)

The behaviour was known in part. Lemma 7 of "ni_tile: the invariants behind the top's two
surviving mutants" states that the main port takes the last free entry only in the two cycles
after a grant, and that record counted this as the design. What it did not say is that the
interface's row forbids the second of those two cycles, or that the state is reached from reset.

The property
------------

The interface allows a request to take the last free entry only when a release grant took the
held-back entry at the edge that took the request. We prove three assertions for every cycle
outside reset (``formal/entry31/ni_tile_entry31.sv``), with *F* the registered free-entry count
and *R* 1 while any ready bit is out:

==========================  ======================================================================
assertion                   holds when
==========================  ======================================================================
``main_keeps_entry``        a load or store issues with *F* at least 2 + *R*, or a release is
                            granted in the same cycle, or was granted in the cycle before (its
                            entry was written at the edge that took the request)
``acquire_keeps_entry``     an acquire issues with *F* at least 2 + *R*, plus 1 when the main
                            port issues in the same cycle
``no_load_on_top``          no load takes entry 31
==========================  ======================================================================

The bench checks the same rule from the ports (rule ``strict``), and can also check the weaker
reading of lemma 7, which allows the request taken at the next edge too (``+rule=ready_lag``).

The bench
---------

``tests/ni_tile_entry31_tb.sv`` (top ``ni_tile_entry31_tb``) drives the tile alone from reset,
with the homes answering only when the test says so. It reads nothing inside the tile, so it also
runs on sign-off's flattened mutants. From the flits on ``inj_`` and the responses it keeps a
mirror of the entries in use, which never holds an entry longer than the tile does, and it fails
when:

* a load, store or acquire takes the last free entry against the rule above,
* a parked release completes on ``core_rsp`` more than four cycles after the acknowledgment on
  ``ej_`` that brings its thread's counts to zero, unless another grant has just taken the
  held-back entry with no entry freed since, or a fill that the rule allows has left the table
  full,
* a load returns a word other than the home's, or any response, tag or credit is wrong.

The edge test plays 288 variants. Two threads each have a first release granted into entries 31
and 30 and a second one parked, and loads and stores of the other six threads fill the table with
their answers held. A store's acknowledgment then raises the ready bits, and the two first
releases are acknowledged one or two cycles later (lead), zero to two cycles apart (gap, 0 for one
grant only), in either order, optionally after a second store's acknowledgment (extra). The core
offers a load or store from the cycle the ready bits rise or one or two cycles later, and a load
one or two cycles after that. The threads turn with the variant. A variant reaches the edge when
two grants come in consecutive cycles with ready bits out in both and two loads or stores are
taken in those cycles or the next.

The acquire test plays 32 variants of mutant 97's case: an acquire waits for its own thread's
release acknowledgment while the table is full, that acknowledgment frees one entry, and one to
four cycles later another thread's acknowledgment brings a parked release due, with or without a
load or store offered in between. The acquire must wait while the grant takes the held-back entry,
and the grant must come on time.

Each run takes 0.03 to 0.3 s in Verilator (53,303 cycles for an edge run). ``make entry31-bench``
builds the bench as sign-off builds its benches and runs it on ``rtl/``, and
``make entry31-bench-fixed`` on a copy with the fix below.

==============================  =========  ==========  ==============  ============  ===========
run                             RTL        variants    edge reached    load in 31    result
==============================  =========  ==========  ==============  ============  ===========
``edge`` seed 1                 rtl/       288         20              37            FAIL
``edge`` seed 2, credits 3      rtl/       288         20              34            FAIL
``acquire`` seeds 3 and 4       rtl/       32 each     32 waited       none          PASS
``edge`` seed 5, ready_lag      rtl/       288         20              36            PASS
``edge`` seeds 1, 2 and 5       fixed      288 each    12              0             PASS
``acquire`` seeds 3 and 4       fixed      32 each     32 waited       none          PASS
==============================  =========  ==========  ==============  ============  ===========

On ``rtl/`` the seed-1 edge run counts 57 variants in which a request took the last entry after a
grant and 44 with a release granted a cycle late. With the fix fewer variants reach the edge
(12), because the ready bits written at the end of a grant's cycle now count it.

The proofs
----------

The model is the tile inside the invariant proofs' wrapper, with the same port rules (reset first,
``scan_en`` low, credits kept) and every response and request otherwise free, read as in those
proofs (``formal/invariants/gated_flops.py``). Nothing was cut by hand. The properties read only
control state, so Yosys drops the address, data and payload registers as unused before the solver
sees the model. All runs use SBY with smtbmc and yices on one core.

An open search from reset is too slow for this question. It reached step 20 after 69 s and had
not finished it five minutes later, and ``abc bmc3`` ran 21 frames in a second and had not
finished the next after six minutes. With one core request a cycle the table cannot be filled in
fewer than about 33 cycles, so both were stopped, and that search is not kept. The
search we kept (``guided``) starts with a fixed script, each request offered until it is taken:
two releases of threads 0 and 1 each, then loads and stores of threads 2 to 7, with no response
and every injection credit returned at once, until the table holds 31 entries. After that every
input except the reset is free, up to step 60. The proof of the fix is a 1-induction from any
state that meets the tile's ten invariant lemmas and two more on the ready bits, all asserted in
the same run: with a ready bit out, *F* is at least 2 plus 1 if a ready bit was out in the last
cycle, and with a ready bit out in the last cycle, *F* is at least 2, or 1 after a grant in the
last cycle.

=========================  ==============  ================  ===============================  ======
target                     RTL             run               result                           time
=========================  ==============  ================  ===============================  ======
``entry31-search``         rtl/            guided, depth 60  FAIL at step 43,                 30 s
                                                             ``main_keeps_entry`` and
                                                             ``no_load_on_top``
``entry31-proof``          rtl/            1-induction       no answer: the step fails on     4 s
                                                             the ready-bit lemma
``entry31-proof-fixed``    fixed           1-induction       PASS, all 15 assertions          37 s
``entry31-proof-bad``      fixed, ready    guided, depth 60  FAIL at step 41, as it must      28 s
``entry31-proof-bad``      fixed, acquire  guided, depth 60  FAIL at step 44, as it must      32 s
=========================  ==============  ================  ===============================  ======

The same search on the fixed copy reached step 48 after 73 s and had not finished that step ten
minutes later, so it was stopped. The induction covers the fixed copy without it.

The trace of ``entry31-search`` is the single-grant case. Thread 0's parked release is granted at
step 41 into entry 29, the last free one, in the cycle in which its first release's
acknowledgment frees entry 31. The ready bits rise at step 42, a load of thread 4 is taken, and at
step 43 it issues into entry 31 with one free entry and no grant at step 42 or 43. The search
also sends a release acknowledgment to a store's entry, which the tile drops as the interface
says. The failed induction on ``rtl/`` is no answer by itself. The answer on ``rtl/`` comes from
the two traces from reset, the bench's and the search's.

The fix
-------

``formal/entry31/ready_counts_grant.patch`` adds a grant of the same cycle to both sums of
``resource_ok``, which decides the ready bits of the next cycle::

    + (COUNT_W+1)'(any_ready) + (COUNT_W+1)'(acquire_ok) + (COUNT_W+1)'(|grant))
    ...
    + {3'd0, acquire_ok} + {3'd0, |grant});

That is one more input to a 7-bit sum and compare and to a 4-bit one, a few tens of gates at
most. The injection queue slot held back for the grant gets the same treatment, although neither
the bench nor the proof checks slots. The change puts ``|grant``, the end of the counter path
that the requirements name ("Amethyst-NI specification", Pipelines, Counter path), in front of
the ready flops. That path was not timed with the fix. ``|grant`` is ``grant_allowed`` and the OR
of ``eligible``, so the compare can be built for both values and selected by ``|grant``, which
adds one select after it. ``rtl/`` is locked at release 1.3, so the fix is not applied. It would go
in as an ECO patch of release 1.4. Without it, the interface's row has to allow the one request
taken at the next edge, which is what rule ``ready_lag`` checks.

A fix off the grant's path counts any parked release instead (``|release_waiting``, a
registered slot state, in place of ``|grant``). We tried it by hand on a copy: the induction
passes and every bench run passes, but the table then fills to 30 entries, not 31, whenever a
release is parked, so a tile with a parked release keeps one entry fewer in flight. It is not kept
as a target.

With the fix no load reaches entry 31 (``no_load_on_top`` is proved), so mutants top 23 and tile
15, which change only a load word held in entry 31, would no longer change any output. On
``rtl/`` as it is, loads reach entry 31 in 36 of 288 variants of the ``ready_lag`` run, whose
load-word check then catches a copy like mutant 23.

Mutants of the tile
-------------------

We ran sign-off's mutants check with ``--seed 3``, the draw in which tile 15 survived, on a
configuration under ``build/entry31`` that is ``signoff/ni_tile.toml`` with this bench added as an
extra bench, with the two runs that pass on ``rtl/`` (``+test=edge +seed=5 +rule=ready_lag`` and
``+test=acquire +seed=3``). It passed in 153 s with 27 of 30 and 20 of 20 control mutants, where
release 1.3's record has 26 of 30. The bench's ``ready_lag`` run caught tile 15::

    15,all,caught,"ni_tile_entry31_tb.test=edge,seed=5,rule=ready_lag",
    "rtl/ni_tile_tracking_table.sv:160: u_tracking_table.g_entry[31].load_result[0] stuck at 1
    in 'if (take_pick[e]) begin', in the logic of u_response.load_status (...)"


Survivors 5, 24 and 29 stay. The default draw and ``--seed 2`` of the same configuration give 30
of 30 and 29 of 30 as before, so the bench's runs pass on the unmutated tile there too. Top 23 is
the same fault in a tile of the top, which this tile bench cannot reach, and top 97 lies in the
top's draws too, so neither was run.

Failing once
------------

Each check was run on copies with a fault, made by ``flow/entry31.mk`` under ``build/entry31``:

=================  ===========================================  ==================================
copy               change                                       result
=================  ===========================================  ==================================
``rtl-ready``      the fix, with ready bits that keep no entry  bench ``edge`` seed 1 FAIL, search
                   back (``resource_ok`` needs 1, not 2)        FAIL at step 41
``rtl-acquire``    the fix, with an acquire sent without the    bench ``acquire`` seed 3 FAIL,
                   free-entry test (as mutant top 97)           search FAIL at step 44
``rtl-data``       ``rtl/`` with entry 31's load-word gate      bench ``edge`` seed 5
                   inverted (as mutant top 23)                  ``ready_lag`` FAIL
=================  ===========================================  ==================================

``make entry31-bench-bad`` passes only when each of the three bench copies fails its run, and
``make entry31-proof-bad`` only when both searches return FAIL. Their logs say::

    BENCH FAIL cycle 74: load #33 of thread 0 took the last free entry (tag 29), taken at the
    end of cycle 68 with no release grant at that edge (rule strict)
    BENCH FAIL cycle 2353: release #3 of thread 4 granted in cycle 2343, 1 cycle(s) late, while no
    other grant had taken the held-back entry (rule strict)
    BENCH FAIL cycle 161: load #101 of thread 7 in entry 31 returned 03e885d6262721ca, the home
    sent afe961d6bd5c8dcb

Mutant 97 shows as the grant a cycle late that the mutant record predicted. The acquire takes the
held-back entry as soon as its release is acknowledged, and the load taken under the ready bits of
that cycle then takes the last free one, with an entry freed at the same edge, so the table never
shows full at the ports and only the grant's cycle gives it away.

Open and unchecked
------------------

* ``make entry31-bench``, ``entry31-search`` and ``entry31-proof`` fail on ``rtl/`` of release 1.3.
  They are the fault above, and stay failing until the fix or a change of the interface's row.
* The held-back injection queue slot was not checked. The ready bits count a grant's slot as late
  as its entry, so the same lag is expected there, and the bench cannot see ``free_slots``.
* The search on ``rtl/`` is guided. It shows that the state is reachable and how, not every way
  there. The proof of the fix covers every state that meets the lemmas, reachable or not.
* The fix was proved and simulated but not synthesized or timed.
* The bench's mirror sees an entry taken one or more cycles late, when its flit leaves. A table
  filled and freed again in that window is not seen as full, and the grant-timing check assumes
  that the ejection queue is empty when an acknowledgment arrives, which holds in these tests.
* The bench is not yet in the tile's sign-off configuration. Its strict runs fail on ``rtl/``, so
  as an extra bench they would fail the coverage and mutants checks until the fix is in. The
  ``ready_lag`` and ``acquire`` runs pass and can go in now.

Commands
--------

::

    make -k -f flow/entry31.mk entry31

which runs ``entry31-bench``, ``entry31-bench-fixed``, ``entry31-bench-bad``, ``entry31-proof``,
``entry31-search``, ``entry31-proof-fixed`` and ``entry31-proof-bad`` one after another in 3 min
36 s, and::

    build/entry31/bench/obj/bench +test=edge +seed=1 +variant=76
    signoff run build/entry31/signoff/ni_tile_entry31.toml --only mutants --seed 3 -j 3 \
        --out build/entry31/signoff/mutants_3

Release 1.5: the fix in ``rtl/``
--------------------------------

Release 1.5 applies ``formal/entry31/ready_counts_grant.patch`` to ``rtl/``, and ``make entry31``
now runs its checks on ``rtl/`` itself, keeps release 1.4's request port as the faulty copy
``unfixed`` (the patch reversed), and drops the copy of mutant top 23: with the fix no load reaches
entry 31, which ``no_load_on_top`` proves. The runs below are those of ``make entry31`` in the
final checks of a ``make signoff`` in the working checkout at commit 1be1331, whose RTL and
formal files are the release's; the deep search ran beside it.

=========================  ==============  ===================  ==================================  ========
target                     RTL             run                  result                              time
=========================  ==============  ===================  ==================================  ========
``entry31-bench``          rtl/            edge 1, 2, 5;        PASS, every run; each edge run       seconds
                                           acquire 3, 4         reaches the edge in 12 of 288
                                                                variants, with no load in entry 31,
                                                                no request after a grant and no
                                                                late grant
``entry31-bench-bad``      unfixed, ready  edge 1               FAIL, as they must
``entry31-bench-bad``      acquire         acquire 3            FAIL, as it must
``entry31-proof``          rtl/            1-induction          PASS, all assertions                 76 s
``entry31-search``         rtl/            guided, depth 48     PASS                                 163 s
``entry31-proof-bad``      unfixed         guided, depth 48     FAIL at step 43 (main_keeps_entry,   about 1 min
                                                                no_load_on_top), as it must
                                           1-induction          step fails on ready_kept             8 s
``entry31-proof-bad``      ready           guided, depth 48     FAIL at step 41, as it must          47 s
                                           1-induction          step fails on lemma 6 and            11 s
                                                                ready_kept
``entry31-proof-bad``      acquire         guided, depth 48     FAIL at step 44                      54 s
                                                                (acquire_keeps_entry), as it must
                                           1-induction          step fails on acquire_keeps_entry    8 s
``entry31-search-deep``    rtl/            guided, depth 60     stopped at the hour in step 49;      3,601 s
                                                                steps 0 to 48 hold (step 48 took
                                                                51 minutes)
=========================  ==============  ===================  ==================================  ========

The search's depth is therefore 48 in ``make entry31`` (steps 0 to 47, four steps past the
faulty copies' traces at 41 to 44), and the deep run reached 49 steps before its time-out; an
unfinished search counts for nothing, and the induction is the proof. An unbounded run with ``abc
pdr`` on the same model timed out after 50 minutes without an answer. Each faulty copy's
induction ends with the solver naming the failed assertion of the step and then stopping while it
writes the trace (sby's ERROR), which the target accepts only with that named failure.

The fix's slot term is covered by simulation, not by these proofs: ``make grant-cases`` keeps the
injection queue as the bound and fails on release 1.4's port and on a copy without the slot term
(design review, Release 1.5 review).

Release 1.6
-----------

With the due acquire counted in ``resource_ok``, ``formal/entry31/ready_counts_grant.patch`` was
made again against today's text, so that reversing it gives today's port without the grant terms;
the copy ``unfixed`` is that port, no longer release 1.4's. No lemma or property changed. On commit
374b7d0's RTL, ``make entry31`` passed: the bench's edge runs each reach the edge in 12 of 288
variants with no load in entry 31, the induction took 72 s, the search to depth 48 231 s (163 s
before), and the three copies fail as before (``unfixed`` at step 43, ``ready`` at 41, ``acquire``
at 44, none passing the induction). ``make invariants`` also passed, but slower: ``entries_apart``
took 285 s (61 s before) and the store-count proofs up to about 2,750 s against the solver's limit
of 3,600 s. Which change of release 1.6 slows them was not isolated.
