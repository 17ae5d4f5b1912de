amethyst_ni ECO bench: next tags after reset (release 1.2)
==========================================================

Release 1.2 clears the tracking table's 32 ``next_tag`` fields of every tile in reset (design
review, ECO review). The interface now gives 0 for every next tag after reset (State after reset),
but no port shows them, because every reader is qualified by ``has_next``. The check therefore
reads the fields inside the design. Sign-off's own bench may not reach into ``dut``, and the top's
bench is locked, so the check is a bench of its own, ``amethyst_ni_eco_tb``, which
``eco/tests.patch`` adds under ``tb/`` and ``signoff/amethyst_ni_eco.benches.toml`` lists as an
extra bench of the ECO configuration. It must fail on release 1.1's RTL and pass on the patched
RTL.

The bench
---------

The bench drives all eight core ports and both mesh ports. Its cores present requests from a plan
per thread, its router holds the credits of both classes on both ports, and its homes answer every
load with a word made from the address and every store with an acknowledgment, after 2 to 26 cycles
on either port. It also answers acquires and releases as a remote handler with a lock table of its
own. The configuration stays at its reset values, and the AXI4-Lite and scan inputs are idle.

Each run resets the block several times, always for the minimum 16 cycles:

#. from the start state, which is random in the runs with ``+verilator+rand+reset+2``;
#. in mid-traffic, 60 to 150 cycles into a plan of 24 accesses per thread (55% loads, 30% stores,
   7% acquires, 8% releases), while every tile has linked loads outstanding. The default is two
   such resets, ``+traffic_resets=4`` gives four, and ``+answer_delay=64`` makes the homes answer
   after up to 66 cycles in place of 26;
#. alone, with the block idle.

The plan after each reset is loaded while the reset is in force, so the first request is presented
in the first cycle after the reset ends. In it every thread of every tile does a store, a load, a
store, a release, a store and a release, after a short mixed plan in the case of the idle reset.
The block must finish each plan within 1,500 cycles, and a watchdog ends a run at 6,000 cycles.

=======================================  ===============================================================
check                                    fails when
=======================================  ===============================================================
next tags, cycle 1 after every reset     any of the 256 ``next_tag`` fields is not 0
ready bits, cycle 1 after every reset    a tile's ``core<i>_req_ready`` is not all ones
quiet reset                              in a cycle from S+1 to edge 1, a ready bit, ``core<i>_rsp_valid``,
                                         ``mesh_inj<p>_valid`` or a ``mesh_ej<p>_credit`` bit is high
request flits                            a flit does not match the next request of its thread in the order
                                         taken (message, kind, address, byte enables, store data), a store
                                         head is not followed by its tail, or a tile uses the other port
releases                                 a release leaves, or completes at the core, before every earlier
                                         load and store of its thread was answered
core responses                           load data or status differ from the home's, a load returns before
                                         its data arrived, an acquire result differs from the handler's
credits                                  a flit leaves without a credit of its class, or the block returns
                                         more response credits than it took or any request credit
drain                                    a plan is not finished 1,500 cycles after it was loaded
=======================================  ===============================================================

Reaching the next tags
----------------------

A probe module is bound into ``ni_tile_tracking_table`` and copies the table's ``next_tag`` array
into a package, one row per tile, on every falling edge. That serves every simulation of the RTL,
which is what the coverage check builds.

The mutants check builds something else. It simulates a flattened copy of the top written by
Yosys, in which no tile module exists and each table is an array of the top named
``\u_tile<i>.u_tracking_table.next_tag``. A bind into the tracking table is then silently left
out, and a plain hierarchical name of either kind would fail to compile in one of the two builds.
A second probe therefore reads the flat arrays by their escaped names and is bound into
``signoff_select``, the module that picks the mutant, which only the flattened copy has. The bench
fails when neither probe is present (``next tags not visible``), so a change in how sign-off
builds its mutants shows as a failure rather than as a check that quietly stopped. Each run prints
which probe it read, for example::

    test reset seed 3: 6 resets, 3292 accesses, 4324 flits sent, next tags read by 8 tile probes
    test reset seed 3: 6 resets, 3292 accesses, 4324 flits sent, next tags read by the flat probe

The figures of the two builds agree in every run.

Runs
----

Every sign-off run below is ``signoff run CONFIG --only design,bench,coverage,mutants``, with at
most four threads and an ``--out`` folder under ``build/eco-bench-top``.

* ``base`` ran ``signoff/amethyst_ni_eco.toml`` on ``build/eco/src`` before the extra bench was
  listed.
* ``p12`` ran the same with the first version of the patch, which had the first four runs of the
  list. The patch then gained the two runs with ``+answer_delay=64``, and a drain message that had
  named the reset before the one it meant was corrected.
* ``final`` ran the committed patch and bench list (one comment line of the bench was reworded
  after it). Another whole sign-off run was reading ``build/eco/src`` at the time, so ``final`` ran
  on a copy that the recipe of ``make eco-sources`` wrote into ``build/eco-bench-top/final/src``,
  with both test patches applied, through a copy of the configuration that differs only in the
  paths of the design JSON and the bench list.
* ``r11`` is ``make -f flow/eco_bench_top.mk eco-bench-top-release-1.1`` with the committed patch.
  It copies ``rtl/`` and ``tb/`` (release 1.1, unchanged since 8e8b3c3), applies only
  ``eco/tests.patch``, points scratch copies of the configuration, its bench list and
  ``designs/amethyst_ni_eco.json`` at the copy, and passes only when sign-off fails with a next-tag
  failure of this bench. The target was also run once with the patched RTL in place of release 1.1
  (``ECO_BENCH_TOP_OLD_RTL`` set to a copy of it, design and coverage only), and it failed with
  ``sign-off passed release 1.1's RTL``, as it must.

==========  =======  =======  =======  ==================  ====================================
check       base     p12      final    r11 (release 1.1)   runs the extra bench
==========  =======  =======  =======  ==================  ====================================
design      PASS     PASS     PASS     PASS                no
bench       PASS     PASS     PASS     PASS                no
coverage    PASS     PASS     PASS     ERROR               yes, and fails when a run fails
mutants     PASS     PASS     PASS     ERROR               yes, and fails when a run fails with
                                                           no mutant on
verdict     PARTIAL  PARTIAL  PARTIAL  FAIL
==========  =======  =======  =======  ==================  ====================================

On release 1.1's RTL both checks stop at the first run, on the first mid-traffic reset::

    ERROR coverage     1 of 2 items passed, 188 s
            error run: run test=reset,seed=1 of amethyst_ni_eco_tb does not pass: BENCH FAIL cycle 101:
            next_tag of tile 0 entry 1 is 6 after reset 2, not 0; ...
    ERROR mutants      0 of 1 items passed, 328 s
            error run: with no mutant on, run test=reset,seed=1 of amethyst_ni_eco_tb does not pass on
            the RTL as Yosys reads it: BENCH FAIL cycle 101: next_tag of tile 0 entry 1 is 6 after reset
            2, not 0; ...
    SIGNOFF FAIL amethyst_ni_eco (not signed off): 2 passed; failed: coverage, mutants; ...

We ran sign-off's two binaries of ``r11`` (coverage and mutants) by hand with the six runs'
arguments. Every run fails in both, after every reset but the first from a start of zeros. The
counts agree between the two builds in the runs from a start of zeros. From a random start the
flattened copy starts from other values:

================================================  =========================  ===================
run                                               nonzero after the first    nonzero after later
                                                  reset                      resets
================================================  =========================  ===================
``seed=1``                                        0                          26 to 55
``seed=2``, random start                          192 (flat copy: 256)       204 to 256
``seed=3``, four resets in traffic                0                          43 to 85
``seed=4``, random start, four in traffic         225 (flat copy: 224)       224 to 227
``seed=5``, late answers                          0                          61 to 86
``seed=6``, random start, late, four in traffic   256                        250 to 252
================================================  =========================  ===================

The fields left by traffic survive the idle reset as well. On the patched RTL (``final``) all six
runs pass in both builds, with 4 or 6 resets and 1,869 to 3,292 accesses each, in 0.16 to 0.42 s
per run, about 1.6 s for the six, which the mutants check repeats for each mutant.

The locked benches pass on the patched RTL (``p12`` and ``final``, bench 15 of 15 items, all
twelve runs ``BENCH PASS``). Coverage is the same as in ``base``: 783 of 783 lines and 353 of 355
branches (the two ``cond_then`` of ``ni_top_config.sv`` lines 192 and 197, which the locked bench
leaves as well).

Mutants
-------

The draw is the same in ``base``, ``p12`` and ``final``, since the RTL is the same: 54 mutants, 29 of 30
caught over all modules with 1 proved equivalent, and 20 of 20 in control logic with 3 proved
equivalent. The one survivor is 19 in both. The locked bench catches every other mutant first, so
``mutants.csv`` names none of this bench's runs.

=======  ================================================  ==========================================
mutant   this draw                                         answered by
=======  ================================================  ==========================================
19       survivor: bit 5 of thread 4's ``store_next``      the store-count proof below; no test can
         stuck at 0 in the write of ``store_count``,       tell it apart
         tile 3
12       equivalent: bit 4 of ``acquire_pending`` stuck    sign-off's own proof, and the argument
         at 1 in ``acquire_take``, tile 7                  below
90       equivalent: the reset write of thread 6's         sign-off's own proof; the earlier form is
         ``store_count``, tile 5, always enabled           caught by this bench (hand-made copies)
109      equivalent: the reset write of thread 1's         as for 90
         ``store_count``, tile 7, always enabled
=======  ================================================  ==========================================

Mutant 19 changes the written count only when ``store_next[5]`` is 1, that is when a thread has
32 stores and releases outstanding or its count wraps below 0. ``make -f flow/invariants.mk
INVARIANT_RTL=build/eco-bench-top/work/p12/src/rtl INVARIANTS_DIR=build/eco-bench-top/invariants
invariant-store_count_4`` proved on the patched RTL that ``store_next[5]`` of thread 4 is 0 in every
cycle outside reset, with the tile's ports held to the interface's rules and resets of any length
at any time (``entries_apart`` proving the ten lemmas in 53 s, then ``store_count_4`` with them in
93 s, both ``DONE (PASS)``). In reset the count is written with 0 either way. So the mutant and the
design take the same states in every run that keeps those rules, and no bench can catch it. The
proof covers the tile alone, so it rests on the top keeping the tile's credit and reset rules,
which is assumed from the interface and not proved. It also covers thread 4 only, which is the
mutated thread.

Mutant 12 forces one input of the OR in ``acquire_take = !release_valid && |acquire_pending``.
``acquire_take`` is read only in ``acquire_take && acquire_pick[t]``, and ``acquire_pick`` is
nonzero only when ``acquire_pending`` is, in which case the OR is 1 anyway. Sign-off's proof marks
it equivalent in this draw, and no test can catch it.

In this draw 90 and 109 are a different change from the ones that survived in the power review's
trials (the reset of a thread's store count lost, or its reset value all ones). Yosys writes each
count as two writes, the reset write first and the normal write, enabled by ``reset_n``, after it.
Enabling the reset write in every cycle changes nothing, since the normal write overrides it
outside reset, and sign-off proves both equivalent. For the earlier forms we made hand-made copies
of sign-off's flattened top from ``base`` (not sign-off's draw), each with one count changed in one
tile, built them as the mutants check does and ran the bench's six runs. A copy edits one line
of ``mutated.v``, the enable of the count's reset write for a lost reset, or its value for all
ones. For tile 3, thread 4::

    line=$(grep -n "u_tile3.u_thread_counters.store_count \[3'h4\] <= 6'h00" mutated.v | cut -d: -f1)
    sed "$((line-1))s/if (_[0-9]*_)/if (1'b0)/" mutated.v > lost/mutated.v
    sed "${line}s/<= 6'h00;/<= 6'h3f;/" mutated.v > ones/mutated.v

Each copy is then built with Verilator from the files and options of the check's own
``mutants/bench0/build.log.cmd``, with ``amethyst_ni_eco_tb`` and its files in place of the locked
bench, and run with each entry of the bench list and ``+period_ns=0.943``.

===============================================  =======================================================
copy                                             result of the six runs
===============================================  =======================================================
tile 3, thread 4, reset of the count lost        all fail: ``after reset 3: accesses still open after
                                                 1500 cycles`` (a release behind the thread's stores
                                                 never leaves), after reset 2 in four of them
tile 5, thread 6, reset of the count lost        all fail, as above
tile 3, thread 4, count reset to all ones        all fail: ``release of tile 3 thread 4 completed
                                                 before an earlier access was answered``
tile 7, thread 1, count reset to all ones        all fail: ``release of tile 7 thread 1 completed
                                                 before an earlier access was answered``
===============================================  =======================================================

The locked bench was not run on these copies.

Another draw
------------

``signoff run signoff/amethyst_ni_eco.toml --only mutants --seed 2`` (with the first version of the
patch) draws other mutants, and the two benches together miss the bar::

    FAIL  mutants      0 of 2 items passed, 861 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The 13 survivors are 8 (a round-robin mask of an injection port), 20 (bit 0 of the sync port's
tag), 22, 106 and 109 (the load return's round-robin pointer), 23 (the load-data clock gate of
entry 31 inverted), 26 (a store acknowledgment that does not free entry 11), 29 (``load_one`` of a
thread stuck at 0), 92 (``credit_seen`` of a packetizer), 93 (the sync slot state of a tile not
reset), 97 (the free-entry test of ``acquire_ok``), 100 (``can_two`` of a link register) and 104
(an acquire issued beside a release grant). We built that draw's flattened top with this bench and
ran the six runs of the committed list on each survivor by hand (``+signoff_mutant=N``): every run
passes on every one of them, the long-latency runs included. Most of them change only the order or
the cycle in which the design serves, or need the table full to one entry, and none of the benches
checks that closely. Mutant 93 should show after a reset in mid-traffic, since the bench resets
with sync operations in flight, but it did not, and we did not trace why. The default draw, which
sign-off takes, passes, so this does not stop the ECO, but it shows that the bar rests on the
draw.

What is not covered
-------------------

* The flat probe depends on the name of sign-off's mutant selector and on Yosys keeping
  ``next_tag`` as a named array in the flattened copy. Either change makes every run fail, not
  pass.
* The list tails and the load append register, which the interface also gives as 0 after reset,
  are not read. Yosys renames them in the flattened copy, so the mutants build could not check
  them. The tile's ECO bench reads them.
* The configuration stays at its reset values, so the AXI4-Lite port, the lock handler of the block
  and the second port map are not exercised here. The locked bench covers them.
* The gate-level check (``gatesim``) was not run. If it ran extra benches on a netlist, neither
  probe would be present and the bench would fail there.
* The store-count changes of the power review's trials were shown on hand-made copies only, not
  in a draw of sign-off's.
* Another draw fails the bar with both benches (below), and no test was added for its survivors.
* ``build/eco/src`` was written again by another ``make eco-sources`` during ``base``, after its
  mutants build. The sources were the same.
