ni_tile: request rate before and after the release 1.5 fix
==========================================================

Release 1.5 lets ``resource_ok`` count a release grant of the same cycle in both of its sums
("Amethyst-NI specification", Release 1.5: the held-back entry). After a grant the ready bits can
therefore be low for a cycle in which release 1.4 would have raised them. The target for the fix
is that the request rate is unchanged: in a random-traffic run of the tile bench at the same seed,
the cycles in which a thread with a request waits on ready may differ before and after only in
cycles with at most two free entries or slots. This record gives the figures and says which
reading of that target the fix meets.

We measure it in two ways with a probe bound into ``ni_tile`` (``tests/ni_tile_rate_probe.sv``).
The first is the plain before and after comparison. The tile bench runs on release 1.4's request
port (the fix's patch reversed on a copy of ``rtl/``) and on ``rtl/`` at the same seed, and the
probe counts waits (``core_req_valid`` high and the ready bit of ``core_req_tid`` low), requests
taken, cycles and grant cycles. The second runs only on ``rtl/``. In every cycle the probe works
out release 1.4's rule beside the RTL's ``resource_ok``, from the request port's own signals::

    entries:  free_entries + freed_entries >= 2 + main_valid + any_ready + acquire_ok
    slots:    free_slots >= 3 + main_slots + 2 any_ready + acquire_ok

and keeps the ready bits that this rule would write (``~thread_blocked`` when both hold and no
replay is wanted). At the next edge it compares them with the ready bits that the RTL wrote. A
*fix-only cycle* is one in which the old rule would set a ready bit that the RTL leaves low. A
*lost wait* is a cycle after one of these in which a thread presents a request and waits although
the old rule would have had its bit high. Each is filed two ways:

* by what stays free after the fix-only cycle's counted takes and the grant, that is
  ``free_entries + freed_entries - main_valid - any_ready - acquire_ok - |grant`` entries and
  ``free_slots - main_slots - 2 any_ready - acquire_ok - |grant`` slots;
* by the registered ``free_entries`` and ``free_slots`` of the following cycle, in which the
  bits are low and the thread waits.

The side-by-side count compares both rules on the same traffic within one run, so it does not
suffer from the drift described below.

The runs are ``make request-rate`` and ``make request-rate RATE_AFTER=grant-low``
(``flow/rate.mk``) at commit abfaa92, with the tile bench of commit 42c3d10, built with Verilator
and run at ``+period_ns=0.943``. Each target took about two minutes on two threads. Every run
ended in BENCH PASS. In every run of release 1.4's port the probe's copy of the old rule gave
exactly the ready bits that the port wrote (no cycle lowered or raised), which is the target's
check that the rule is copied right.

Whole runs
----------

Figures are before / after. These are printed by the target and not judged.

==================  ============  ============  ============  ============  ===============
run                 waits         taken         cycles        grant cycles  taken per cycle
==================  ============  ============  ============  ============  ===============
``random``, seed 1  2253 / 1911   2880 / 2880   6040 / 6073   210 / 195     0.4768 / 0.4742
``random``, seed 2  1689 / 1937   2880 / 2880   6128 / 5674   211 / 217     0.4700 / 0.5076
``throughput``      0 / 0         4800 / 4800   6439 / 6439   0 / 0         0.7455 / 0.7455
``full``            0 / 0         748 / 748     2429 / 2429   201 / 201     0.3079 / 0.3079
==================  ============  ============  ============  ============  ===============

The runs drift apart after the first cycle in which the ready bits differ. The bench's core picks
its next request from one random stream according to the ready bits it sees, so from then on the
two runs carry different traffic. In seed 1 this is cycle 40 (ready ``01011111`` before,
``00000000`` after, after a grant of thread 5 in cycle 39), in seed 2 cycle 144 and in ``full``
cycle 399. The waits and cycle counts of the random runs after that point compare different
traffic, which is why seed 2 ends 454 cycles sooner with the fix and seed 1 33 cycles later. Both
random runs take the same 2880 requests. ``throughput`` has no grant and does not part.

Fix-only cycles on ``rtl/``
---------------------------

=============  ==============  ==========  ==========================  ==========================  =========================
run            fix-only        lost waits  more than two entries and   more than two entries and   largest registered in a
               cycles                      slots left after the takes  slots registered (fix-only  waiting cycle (fix-only;
                                                                       / lost)                     lost)
=============  ==============  ==========  ==========================  ==========================  =========================
random, 1      47 (first 39)   22          0                           22 / 8                      22 and 8; 14 and 8
random, 2      64 (first 143)  38          0                           49 / 31                     22 and 8; 22 and 8
throughput     0               0           0                           0 / 0                       none
full           1 (398)         0           0                           0 / 0                       1 and 8; none
=============  ==============  ==========  ==========================  ==========================  =========================

The largest counts are entries and slots, each the largest of its own, not always from one
cycle. ``resource_ok`` was below the old rule in 48, 66, 0 and 1 cycles. The few cycles beyond
the fix-only count had a replay wanted or every thread blocked, so both rules wrote the same bits.
No cycle raised a bit above the old rule.

The random runs by class, as fix-only cycles / lost waits, with free entries in rows and free
slots in columns. Classes that are empty in both seeds (no entry, no slot or one slot) are left
out. First by what is left after the counted takes and the grant:

==========  ===========  ===========  ===========  ===========
free        seed 1                    seed 2
----------  ------------------------  ------------------------
entries     2 slots      3 or more    2 slots      3 or more
==========  ===========  ===========  ===========  ===========
1           0 / 0        26 / 14      3 / 0        11 / 5
2           1 / 0        0 / 0        2 / 2        0 / 0
3 or more   20 / 8       0 / 0        48 / 31      0 / 0
==========  ===========  ===========  ===========  ===========

and then by the registered counts of the waiting cycle:

==========  ===========  ===========  ===========  ===========
free        seed 1                    seed 2
----------  ------------------------  ------------------------
entries     2 slots      3 or more    2 slots      3 or more
==========  ===========  ===========  ===========  ===========
1           0 / 0        11 / 7       0 / 0        8 / 4
2           0 / 0        14 / 7       0 / 0        6 / 2
3 or more   0 / 0        22 / 8       1 / 1        49 / 31
==========  ===========  ===========  ===========  ===========

Seed 1's first lost wait shows the gap between the two readings. In cycle 39 the ready bits were
out, 9 entries and 7 slots were free, and thread 5 was granted. The slot sum counted two slots for
a store that a ready bit might let in, two for the main issue and ``acquire_ok`` together, and one
for the grant, so 2 slots were left and the fix lowered the bits. In cycle 40 thread 0 presented a
request and waited, with 8 entries and 5 slots registered, while the old rule would have raised its
bit. The registered counts of cycle 40 do not yet subtract the request of thread 6 that was taken
at the end of cycle 39 and sits in the input register, nor a request that a ready bit could let
in, which is what the sums hold back.

Verdict
-------

The target is met when "at most two free entries or slots" is read as what stays free after the
cycle's own counted takes and the grant. Every fix-only cycle in the four runs left at most one
entry or at most two slots, and ``make request-rate`` passes::

    +test=random +seed=1
        fix-only cycles 47 (first 39), resource_ok below the old rule in 48 cycles, waits lost 22
        largest registered in the waiting cycle: fix-only 22 entries, 8 slots; waits lost 14 entries, 8 slots
    request-rate: every fix-only cycle leaves at most two free entries or at most two free slots

Note that this follows from the form of the sum. The grant term can turn ``resource_ok`` off only
where the entries left are at most one or the slots left at most two. What the run shows is that
the RTL lowers the bits through that term alone.

The target is not met when it is read on the registered ``free_entries`` and ``free_slots`` of the
waiting cycle. In seed 1, 8 of the 22 lost waits came with three or more free entries and three or
more free slots, and in seed 2, 31 of 38, with up to 22 entries and 8 slots registered. The
specification's sentence on the rate (What the core sees) holds in the first reading only.

Failure on a bad input
----------------------

``make request-rate RATE_AFTER=grant-low`` runs the same probe on a copy of release 1.4's port
whose ready flops take ``resource_ok && !(|replay_wanted) && !(|grant)``, the one-AO21 form that
lowers every ready bit for a cycle after each grant. It fails on three of the four runs::

    +test=random +seed=1
        fix-only cycles 170 (first 24), resource_ok below the old rule in 0 cycles, waits lost 100
        112 fix-only cycles leave more than two entries and more than two slots free
    request-rate: FAIL

Seed 2 had 100 such cycles of 172, and ``full`` 181 of 182 (2527 cycles against 2429 before).
Because the probe compares the ready bits written rather than ``resource_ok``, it also sees a
change that lies outside the sums, as here. The parsing was also seen to fail on a log with one
table row removed and on a whole-run line with a field that is not a number, and the check of the
old rule failed when given a log of ``rtl/`` in place of release 1.4's.

What is not covered
-------------------

* A wait counts only a request that the core presents. In ``throughput`` and ``full`` the bench's
  core presents only to a ready thread, so their waits and lost waits are zero by construction,
  and ``full``'s one fix-only cycle shows only in the comparison of ready bits.
* A lost wait is one cycle of one request. It does not follow how much later release 1.4 would
  have finished the run, which the whole-run figures cannot show either because of the drift.
* The first reading cannot fail on ``rtl/`` through the sums themselves. It catches a ready path
  that lowers the bits outside them.
* Only these four runs, two random seeds, the tile alone and the RTL were run. The other runs of
  the tile bench, the top and the netlists were not. The bench was not rerun without the probe for
  this form. Its whole-run figures equal those of the first form of the probe (commit fbe2f0b).

Release 1.6
-----------

Release 1.6 counts a due acquire (``|acquire_send``) in ``resource_ok`` in place of
``acquire_ok`` (record "ni_tile: an acquire starved by other threads' loads"). The record keeps its
meaning, the cost of the grant terms: "before" is now ``rtl/`` with
``formal/entry31/ready_counts_grant.patch`` reversed, which is today's port without the grant
terms, and the probe's rule is today's sum without them. Release 1.4's rule no longer matches any
port on ``rtl/``: on the first RTL of release 1.6 it differed from today's port in 81 and 78 cycles
of random seeds 1 and 2, the cycles in which the acquire mend alone lowers the ready bits, which
this record does not measure. ``make request-rate`` on commit 374b7d0's RTL:

======================  ===============  ==============  =============================================
run                     fix-only cycles  waits lost      lost waits with 3 or more entries and slots
                                                         free on the registered counts
======================  ===============  ==============  =============================================
random seed 1           69 (first 19)    38              30
random seed 2           69               37              25
full                    1                0               0
throughput              0                0               0
======================  ===============  ==============  =============================================

The first reading still holds (no fix-only cycle leaves more than two entries or two slots after
the counted requests and the grant), and ``RATE_AFTER=grant-low`` still fails (108 such cycles).
The second reading, on the registered counts of the waiting cycle, is still not met. The make file
also had the patch path and the awk program under one name, ``RATE_FIX``, so a run that had to
build the "before" copy failed with a shell syntax error; the patch is now ``RATE_PATCH``.
