ni_tile: the ECO bench of release 1.2 (eco_bench_tile_1, eco_bench_tile_r11)
============================================================================

Release 1.2 clears the tracking table's 32 ``next_tag`` fields of each tile in reset (design
review, ECO 1). The power review's payload check found them unknown after reset in release 1.1
(record "amethyst_ni review checks: idle flit and payload registers after reset"), but that check
runs in four-state simulation outside sign-off. Sign-off runs benches in Verilator, which is
two-state, and its main bench may not reach inside ``dut`` (sign-off's help on the design
check). So we wrote a second bench of the tile, ``ni_tile_eco_tb``, which the ECO's
test patch adds and ``signoff/ni_tile_eco.benches.toml`` lists as an ``[[extra_bench]]`` of
``signoff/ni_tile_eco.toml``. It must fail on release 1.1's RTL and pass on the patched RTL.

The bench
---------

The bench plays the core, the corner, the homes and the synchronization handler, all at the
falling edge like the main bench. The core issues loads, and the homes answer them in random order
with the word that belongs to the address, so the core sees at once when a list hands out the
wrong entry. Each thread's responses must come back in its own order, loads with that word.
After every reset the bench reads the table and fails on any ``next_tag`` field that is not 0.
After a reset of the minimum 16 cycles it also fails on a list tail or ``append_tag`` that is not
0 ("Amethyst-NI interface", State after reset). From the last reset cycle on, the core presents two loads of six threads, and on two
others an acquire followed at once by a load, which waits in the thread's hold register until the
handler grants the lock. The held load's address is inverted on one of the two, and the two
threads change with every reset. The first request must be taken in the first cycle in which the
ready bits are out.

Because Verilator has no unknown value, release 1.1's fields must be made to hold something other
than 0 when the reset comes. The bench does this in two ways. Four of the six runs start from
random state (``+verilator+rand+reset+2``, as the main bench's second reset run does). Before
each reset in traffic it fills the table: loads with answers flowing take the entries in turn (a
``next_tag`` keeps its link after its entry is freed), and then every thread queues four more
loads with all answers held. The run fails unless at least 20 fields are nonzero at that point.
It reached 24 to 29 of 32 in the coverage runs of ``eco_bench_tile_1``. Entries 30 and 31 are
never taken by a load, because the ready bits keep two entries back, so only the random starts
test their reset.

=====================================================  ================================================
run                                                    what it does
=====================================================  ================================================
``+test=power_up``, seeds 1 and 2, random start        reset alone from random state, access in the
                                                       first cycle, then lists three and four deep
``+test=in_traffic``, seed 3, and seed 4 from          fills the table and resets in traffic, then
random state                                           resets three more times at random points with
                                                       answers flowing (16 to 23 cycles)
``+test=short_reset``, seed 5, and seed 6 from         fills the table and resets for 1, 2 and 3
random state                                           cycles, checks ``next_tag``, then resets for 16
                                                       cycles before the next traffic
=====================================================  ================================================

The six runs together take well under a second of simulation (0.01 to 0.04 s each, run by hand),
and each has a watchdog of 40,000 cycles. A run ends with BENCH PASS only when every check passed
and at least one table check was made.

How the table is read
---------------------

The bench reads the table through a probe module bound into ``ni_tile_tracking_table``, which
copies ``next_tag``, ``list_tail`` and ``append_tag`` into the bench. Sign-off's mutants check does
not simulate our RTL, though. It flattens the tile with Yosys, and in that module only the
``next_tag`` array keeps its name (``\u_tracking_table.next_tag``); the tails and ``append_tag``
become numbered nets. The bench therefore binds a second probe into the module ``signoff_select``
that the check places inside the flattened tile to pick the mutant, and reads the array from
there by an upward reference. In that build only ``next_tag`` is checked. If neither probe is
bound, every table check fails with "no probe is bound into the tile". The run's last summary line
says which fields it read.

Which checks run it
-------------------

We ran ``design``, ``bench``, ``coverage``, ``mutants`` and ``gatesim`` and read their logs:

==============  ==========================================================================
check           the extra bench
==============  ==========================================================================
``design``      passes with the hierarchical reads, which it would refuse in the main bench
``bench``       not run (15 items: the locked bench's twelve runs, ``dut``, the clock and
                the reset)
``coverage``    run on the RTL, and the check fails (ERROR) when a run fails
``mutants``     run on the flattened RTL with no mutant first, where a failing run fails the
                check, then with each mutant, where a failing run catches it
``gatesim``     not run: ``--only gatesim`` on the ECO configuration with the extra bench
                listed gave 24 items, the locked bench's twelve runs on the synthesized and
                the final netlist (pass, 96 s)
==============  ==========================================================================

The sign-off help says that an extra bench "counts for both checks, but not at a release", and
both checks print what the locked bench alone gives, "which is what binds at a release". A
release run (``--release``) therefore does not test the next tags. The ``equiv`` and ``rtl``
checks of the ECO configuration compare the edited netlist with the patched RTL, which covers
the change itself.

Results
-------

Both runs are of the bench at commit cd1d15c. ``eco_bench_tile_1`` is ``make eco-bench-tile``
(the ECO configuration on the patched sources that ``make eco-sources`` writes), and ``eco_bench_tile_r11`` is ``make
eco-bench-tile-release-1.1``: a copy of commit 8e8b3c3's ``rtl/`` and ``tb/`` with only
``eco/tests.patch`` applied, read by copies of the ECO configuration, its bench list and
``designs/ni_tile_eco.json`` in ``build/eco-bench-tile/release-1.1``. That target passes only when
sign-off fails and a log names a ``next_tag`` field.

==============  =================================  =================================
check           release 1.1 RTL (``..._r11``)      patched RTL (``..._1``)
==============  =================================  =================================
``design``      pass, 14 of 14                     pass, 14 of 14
``bench``       pass, 15 of 15                     pass, 15 of 15
``coverage``    ERROR, 1 of 2 items                pass, lines 417 of 417, branches
                                                   205 of 205
``mutants``     ERROR, 0 of 1 items                pass, 30 of 30 and 20 of 20
verdict         SIGNOFF FAIL                       SIGNOFF PARTIAL (only these four)
==============  =================================  =================================

On release 1.1 all six runs fail in both checks. The first lines::

    ERROR coverage     1 of 2 items passed, 52 s
            error run: run test=power_up,seed=1,verilator+rand+reset+2,verilator+seed+11 of ni_tile_eco_tb does not pass: BENCH FAIL, after: BENCH ERROR cycle 16: reset 0, cycle 0: next_tag[0] = 18 after a reset of 16 cycles
    ERROR mutants      0 of 1 items passed, 83 s
            error run: with no mutant on, run test=power_up,seed=1,verilator+rand+reset+2,verilator+seed+11 of ni_tile_eco_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, ...

The runs that start from zeros fail at the first reset in traffic instead, for example
``reset 1, cycle 0: next_tag[0] = 11 after a reset of 1 cycles`` in ``short_reset``.

On the patched RTL the locked bench still passes all twelve runs, and coverage stays at 100% of
lines and branches. The mutant draw (default seed) caught 30 of 30 over all modules and 20 of 20
in control logic, and proved one of each draw equivalent. The locked bench alone catches 30 and
19. The one that only the ECO bench catches is control mutant 109, ``rst_n`` stuck at 1 in
``next_tag[e] <= '0`` (the ECO's own reset term lost), caught by ``power_up`` seed 1. The whole
run of the ECO configuration logged in ``build/eco/ni_tile_eco_signoff_1.log``, whose mutant runs
had no extra bench (its mutants folder holds only the locked bench's build), listed that mutant
as its one survivor.

A second draw (``--only mutants --seed 2``) left two survivors with the bench of commit c6e9f35,
and one with the bench of cd1d15c:

* Mutant 20, bit 30 of thread 4's ``held_address`` stuck at 0. The main bench's request
  addresses have bit 30 at 0 as far as we read it (its address function puts ``0x1C`` in bits 31
  to 24, and the lock base has it at 0), and the ECO bench then sent no acquire, so no load went
  through a hold register. The acquire and held load after each reset now catch it
  (``short_reset`` seed 6). Hand-made copies with that bit of thread 4's hold address forced to 0,
  and to 1, each failed 2 of the 6 runs in Verilator outside sign-off.
* Mutant 6, the test enable of thread 2's sync slot gate stuck at 0, survives. It differs only
  while ``scan_en`` is high, and every bench holds ``scan_en`` low, as ``[[inserted]]`` says. In
  RTL, ``scan_en`` reaches nothing but the gates' test enables, so a bench that raised it would
  test capture behaviour that the specification does not give for RTL. The scan shift simulation
  of the routed tile (``make tile-scan``) shifts every chain with the test enables high, which we
  expect to show such a fault in a netlist. That is reasoned, and was not run with this mutant.

Release 1.1's survivors
-----------------------

Both trial survivors that the README lists for the tile were drawn again, with the same
descriptions, and sign-off now proves both equivalent, so they are replaced in the draw and are
not survivors:

* Mutant 14, ``'!rst_n' stuck at 0, in the logic of u_tracking_table.g_list[6].u_tail_gate.enable``
  (release 1.1's tile 15). The tail of a thread is read only through ``link_here`` while the
  thread's ``list_busy`` is set, and ``list_busy`` is reset and set only by an append, which loads
  the tail at the same edge. So after any reset the stale tail is overwritten before it is read,
  and no output differs. The ECO bench still tells it apart, because it reads the tails after a
  reset of the minimum length. Sign-off cannot show that, since the flattened RTL has no name for
  the tail. ``make eco-bench-tile-tails`` builds eight hand-made copies of the patched RTL, each
  without the reset term of one thread's tail gate, and runs the six runs on each in Verilator
  outside sign-off: every copy fails 4 to 6 of the 6 runs on ``list tail of thread N``, and the
  unchanged copy passes all six. These runs are ours, not sign-off's draw.
* Mutant 94, ``u_depacketizer.head_free stuck at 1 in 'head_valid && head_free', in the logic of
  u_depacketizer.answered_now`` (release 1.1's tile 95). ``answered_now`` only feeds ``waiting``
  and ``match``, and those are used only in the head register's update, which happens only when
  ``head_free`` is 1. When it is 0 the head holds, and the queue neither pops nor bypasses. So no
  test can tell this mutant apart. The record of release 1.1's trials said that it shows with a
  duplicate response for a stalled acquire result, but a stalled head takes no response at all.
  ``make eco-bench-tile-head-free`` proves it with Yosys: ``equiv_make``, ``equiv_simple`` and
  ``equiv_induct`` match every register and output of the depacketizer with and without the
  mutant, apart from the three wires that it changes, by induction from any state in which the
  registers agree (1,801 of 1,801 equivalences proved). The same proof with ``head_match`` stuck
  at 1 in that term fails, with 25 unproven, ``head_match`` and the done bits among them.

Commands
--------

The targets are in ``flow/eco_bench_tile.mk``, which we ran beside the Makefile, from the
checkout at commit cd1d15c::

    make -f Makefile -f flow/eco_bench_tile.mk eco-bench-tile
    make -f Makefile -f flow/eco_bench_tile.mk eco-bench-tile-release-1.1
    make -f Makefile -f flow/eco_bench_tile.mk eco-bench-tile-tails
    make -f Makefile -f flow/eco_bench_tile.mk eco-bench-tile-head-free
    signoff run signoff/ni_tile_eco.toml --only gatesim -j 4 --out build/eco-bench-tile/gatesim
    signoff run signoff/ni_tile_eco.toml --only mutants --seed 2 -j 4 --out build/eco-bench-tile/seed2

``eco-bench-tile`` is ``make eco-sources`` and then ``signoff run signoff/ni_tile_eco.toml --only
design,bench,coverage,mutants -j 4 --out build/eco-bench-tile/eco``. All of them passed (the
second because sign-off fails).

Weaknesses and what was not run
-------------------------------

* The check binds only through coverage and mutants. A release run does not count the extra
  bench, so a later release that lost the reset term would pass ``--release`` alone. ``make ci``
  and ``make signoff`` both run the ECO configuration's coverage and mutants checks.
* In the mutants check only ``next_tag`` is read. The tails and ``append_tag`` are checked only in
  coverage's RTL build and in our own runs.
* The probe of the flattened tile depends on the name ``signoff_select`` and on the array's name
  in sign-off's flattened RTL. If either changes, every run fails on "no probe is bound" or does
  not build, so the check fails rather than passing silently.
* Entries 30 and 31 are never linked by the bench's traffic, and their reset is tested only from
  the random starts. Sign-off's mutant runs start from all ones, and it repeats each run without
  a mutant from all ones as well, so there every entry is tested.
* ``append_tid`` is not checked. After a reset it holds the thread that the core presented in the
  last reset cycles but one (in our runs 0 to 7, seen by a probe run by hand), not 0 as the
  interface's State after reset says of the load append register. PR-8 asked only that it be
  known. The interface or a later RTL change has to settle this.
* The bench issues loads and acquires only, and every lock is granted. Stores, releases and
  refused locks after a reset are the locked bench's ``reset`` runs. The scan inputs stay low.
  Gate-level simulation was not run with this bench.
