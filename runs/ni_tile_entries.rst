ni_tile: the bench's entries run after the release 1.5 fix
==========================================================

The tile bench's ``entries`` run (``+test=entries +seed=7``, task ``test_entries`` in
``tb/ni_tile_tb.sv``) checks that every tracking entry is taken by a release at least once. In
each of its 52 rounds threads 0 to 5 park a release behind a load or store, threads 6 and 7 fill
the table, and the accesses of threads 0 to 5 are then answered so that their releases are granted
into what is left. The sync port takes the highest free entry, so the low entries 0 to 5 are only
reached in the few rounds in which the fill leaves little free above them.

With the fix of "Amethyst-NI specification", section "Release 1.5: the held-back entry", in
``rtl/``, the run failed at every seed::

    entries never used by release: 5
    BENCH ERROR cycle 17769: a release never took some entries
    BENCH FAIL

Cause
-----

The table fills exactly as far as before. In round 0 the fill takes entries 6 to 30 in both RTL
versions, and entries 0 to 5 hold the stores of threads 0 to 5 in thread order. What changed is
when the releases are granted. The stores are answered one per cycle (tags 0, 2, 1, 4, 3, 5,
because the even threads' home is nearer), and a release is granted in the cycle in which the
answer brings its thread's count to zero. Its own store's entry is freed only at the end of that
cycle, so a release can never take its own thread's entry. With release 1.4's request port, the
first grant took the held-back entry 31 and the grant that fell due next was held back (the late
ready bits of record "ni_tile: a load in the held-back entry 31"). The waiting releases then went
out one per cycle, and thread 5's grant came a cycle after its store's answer, found entry 5 free
and took it. With the fix no grant waits. Thread 5's grant comes in the cycle in which entry 5 is freed, no grant follows it,
and entry 5 is never taken by a release in any round. Release flits of round 0 at seed 7 (verbose
run)::

    release 1.4 port   cycle 249 thread 0 tag 31, 251 thread 1 tag 2, ... 255 thread 5 tag 5
    rtl/               cycle 249 thread 0 tag 31, 250 thread 2 tag 0, ... 254 thread 5 tag 3

This is the intended behaviour of the fix, not a fault, so we changed the stimulus.

The change
----------

The run now lets the answer to the highest of the six tags go one step ahead of the others. Its
thread's release takes the highest free entry, and the next grant finds the freed low entry on
top of what is left. In round 0 at seed 7 that is thread 5's store in entry 5, whose release goes
into entry 31, and thread 0's release then takes entry 5 (cycles 249 and 250). Every check of the
bench is as it was at commit 39d3266, and so is every other test.

====  =========================================  ===============================================
hunk  what it changes                            why it is needed
====  =========================================  ===============================================
1     declares the queue ``highest``             holds the one tag that is let go first
2     pops the highest tag of threads 0 to 5     the last freed low entry must be freed before
      and lets it go before the other five       another thread's grant, or no release reaches it
====  =========================================  ===============================================

Results
-------

Built with Verilator as sign-off builds its benches (``make -f flow/entries.mk entries-bench``,
and the same target with ``ENTRIES_RTL`` set for the copies).

==============  =======================  ====  =====  =====  =========  =========  ======
stimulus        RTL                      seed  load   store  acquire    release    result
==============  =======================  ====  =====  =====  =========  =========  ======
39d3266         release 1.4 request      7     30 31  31     0 1 2      none       PASS
                port (fix reversed)
39d3266         rtl/                     7     30 31  31     0 1 2      5          FAIL
39d3266         rtl/                     8     30 31  31     0 1 2      5          FAIL
39d3266         rtl/                     9     30 31  31     0 1 2      5          FAIL
changed         rtl/                     7     30 31  31     0 1 2      none       PASS
changed         rtl/                     8     30 31  31     0 1 2      none       PASS
changed         rtl/                     9     30 31  31     0 1 2      none       PASS
changed         release 1.4 request      7, 8  30 31  31     0 1 2      none       PASS
                port (fix reversed)      9
changed         faulty copy, entry 17    7, 8  30 31  31     0 1 2 17   17         FAIL
                masked for the sync      9
                port
==============  =======================  ====  =====  =====  =========  =========  ======

The columns give the entries never used by each opcode. Release 1.4's port with the old stimulus
was also run at seeds 8 and 9, with the same result as seed 7. Every run took 17,773 cycles and
about 0.1 s.

How often a release took each low entry over the run at seed 7 (counted from a scratch copy of the
bench that prints every release flit, not kept):

==========================  ===  ===  ===  ===  ===  ===
entry                       0    1    2    3    4    5
==========================  ===  ===  ===  ===  ===  ===
39d3266, release 1.4 port   3    4    4    4    5    1
39d3266, rtl/               4    4    4    4    5    0
changed, rtl/               4    4    4    1    3    5
==========================  ===  ===  ===  ===  ===  ===

Entries 6 to 31 are taken as often as before.

The whole bench on ``rtl/`` with the changed stimulus, every run of the tile's design file, passed
``signoff run signoff/ni_tile.toml --only bench -j 4 --out build/entries/signoff-bench``: 15 of 15
items, all twelve runs BENCH PASS, ``rtl_simulation_s`` 0.491 s for the twelve together against
the 40 s budget, 22 s with the build.

The faulty copy
---------------

``make -f flow/entries.mk entries-bench-bad`` copies ``rtl/`` to ``build/entries/rtl-no-entry``
and edits one line of the tracking table, so that the sync port sees entry 17 as taken::

    free_high[e] = free_low[DEPTH-1-e] && e != DEPTH-1-17;

The entries run at seed 7 then fails on the completeness check alone::

    entries never used by acquire: 0 1 2 17
    entries never used by release: 17
    BENCH ERROR cycle 17769: a release never took some entries
    BENCH FAIL

The target passes only when the last line is BENCH FAIL, that BENCH ERROR is the only one, no
model or simulator error is printed, and the release line names exactly entry 17. An entry near
either end of the table does not give a clean copy. Masked at entry 0, 3, 4, 5 or 30, the sync
port found no entry for a grant that the free count allowed. The reference model then reported a
reused tag 0 (entries 3, 4 and 30), and the run stopped on the table's assertion ``free entry
count ... disagrees with the table`` before the completeness check. With
``ENTRIES_BAD_ENTRY=5`` the target fails for that reason, which we ran once to see it fail.
``entries-bench`` on the faulty copy fails at all three seeds.

Open and weak points
--------------------

* Entry 3 is now taken by a release in one round only (pass 1, cut 1), as entry 5 was before the
  fix. A later change of grant or answer timing can drop it again, and this run will then say so.
* Seeds 7, 8 and 9 change the data, the addresses and the tile's node but not the timing, so the
  three seeds are one timing case and give the same lists.
* The masked-entry copy hides an entry from the sync port only. It does not test that loads and
  stores reach their entries, which this run does not check.
* Coverage and mutants were not run with the changed stimulus.
