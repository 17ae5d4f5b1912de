ni_tile: request rate before and after the release 1.5 fix
==========================================================

Release 1.5 lets ``resource_ok`` count a release grant of the same cycle ("Amethyst-NI
specification", Release 1.5: the held-back entry). The question was whether this costs request
rate anywhere but at a nearly full table. We bound a probe (``tests/ni_tile_rate_probe.sv``) into
``ni_tile`` and ran the tile bench on both forms of the request port at the same seeds. In every
cycle out of reset the probe counts a wait when ``core_req_valid`` is high and the ready bit of
``core_req_tid`` is low, and files it by the request port's ``free_entries`` and ``free_slots`` of
that cycle (0, 1, 2 or 3 and more each). It also counts presented requests, cycles and cycles with
a grant, and can write a trace of every cycle, which is how the two runs are compared edge by
edge.

The runs are ``make request-rate`` (``flow/rate.mk``) with the probe and target of commit fbe2f0b
and the tile bench of commit 42c3d10. "Before" is release 1.4's request port, made by reversing
the fix's patch on a copy of ``rtl/``, and "after" is ``rtl/``. Both benches are built with
Verilator as the entry-31 bench is, and run with ``+period_ns=0.943``. Every run ended in BENCH
PASS. The bench printed the same lines with and without the probe on all four runs of ``rtl/``
(a one-off build without the probe, not part of the target).

Results
-------

Waits are given as before / after. The open class is a wait with three or more free entries and
three or more free slots, and the tight class is every other wait.

=========================  ============  ============  ============  =============  ============  ============
run                        waits         tight         open          requests       cycles        grant cycles
=========================  ============  ============  ============  =============  ============  ============
``random``, seed 1         2253 / 1911   804 / 726     1449 / 1185   5133 / 4791    6040 / 6073   210 / 195
``random``, seed 2         1689 / 1937   419 / 320     1270 / 1617   4569 / 4817    6128 / 5674   211 / 217
``throughput``             0 / 0         0 / 0         0 / 0         4800 / 4800    6439 / 6439   0 / 0
``full``                   0 / 0         0 / 0         0 / 0         748 / 748      2429 / 2429   201 / 201
=========================  ============  ============  ============  =============  ============  ============

The random runs by class, with free entries in rows and free slots in columns:

=============  ======  ======  ========  ===========  ======  ======  ========  ===========
               seed 1                                 seed 2
-------------  -------------------------------------  -------------------------------------
entries        0       1       2         3 or more    0       1       2         3 or more
=============  ======  ======  ========  ===========  ======  ======  ========  ===========
0              0 / 0   0 / 0   0 / 0     42 / 14      0 / 0   0 / 0   0 / 0     15 / 7
1              0 / 0   0 / 0   0 / 0     432 / 422    0 / 0   0 / 0   0 / 0     206 / 151
2              0 / 0   0 / 0   0 / 1     313 / 271    0 / 0   0 / 0   0 / 1     183 / 135
3 or more      0 / 0   0 / 1   17 / 17   1449 / 1185  0 / 0   1 / 0   14 / 26   1270 / 1617
=============  ======  ======  ========  ===========  ======  ======  ========  ===========

The first cycle in which the traces part, counted from the end of reset:

==============  ========================================  =========================================
run             grant cycle                               next cycle, ready bits before / after
==============  ========================================  =========================================
random, seed 1  39: thread 5, 9 free entries, 7 slots     40: 01011111 / 00000000, 8 entries, 5 slots
random, seed 2  143: thread 7, 19 free entries, 5 slots   144: 01110110 / 00000000, 18 entries, 4 slots
full            398: thread 1, 1 free entry, 8 slots      399: 11111101 / 00000000, 1 entry, 8 slots
==============  ========================================  =========================================

Verdict
-------

The differences do not lie only in cycles with at most two free entries or slots, and ``make
request-rate`` fails on ``rtl/``::

    +test=random +seed=1
        waits with three or more free entries and slots differ: 1449 before, 1185 after
        first difference in cycle 40: ready 01011111 before, 00000000 after, with 8 free entries and 5 free slots
    request-rate: FAIL

There are two causes, and only the first is the fix's own.

The fix lowers the ready bits whenever a grant comes while an old sum sits exactly on its bound,
and with ready bits out the slot sum sits there with far more than two free slots. It asks for
three slots plus two for the request that a ready bit may let in, plus this cycle's main issue
and acquire. In cycle 39 of seed 1 seven slots were free and the bits were out, so the old sum was
on its bound (the main issue and ``acquire_ok`` counted two slots between them). The grant of
thread 5 then lowered every ready bit for cycle 40, in which 8 entries and 5 slots were free.
Thread 0 presented a request there and waited, while release 1.4 took a request of thread 6 in
that cycle. Seed 2 shows the same at 19 free entries and 5 free slots with no main issue. From
the two sums and the updates of the two counters, a grant lowers the ready bits only where the
next cycle has at most three free entries (1 + ``any_ready`` + ``acquire_ok``) or at most six
free slots (2 + 2 ``any_ready`` + ``acquire_ok``, plus a slot drained in the grant cycle). We
derived that bound from the RTL and did not check it in a run. The specification's
sentence that the rate at three or more free entries and slots is unchanged (What the core sees)
holds only when the pending issue and the request that a ready bit may let in are counted first.
In the ``full`` run the fix acts where it should, at one free entry, and the run length is
unchanged.

The second cause is the bench. Its core draws from one random stream according to the ready
bits, so after the first cycle in which they part the two runs see different traffic (210
against 195 grant cycles for seed 1). Every class then differs, in either direction (open class
-264 for seed 1, +347 for seed 2), and seed 2 even ends 454 cycles sooner after the fix. One pair
of closed-loop runs can therefore not keep a difference inside any class once the fix acts once.
The first parting cycle above is the meaningful figure, and the per-class counts after it are not.

Failure on a bad input
----------------------

``make request-rate RATE_AFTER=grant-low`` compares release 1.4's port with a copy of it whose
ready flops take ``resource_ok && !(|replay_wanted) && !(|grant)``, the one-AO21 form that lowers
every ready bit for a cycle after each grant. It fails on seed 2 (open class 1270 before, 1761
after), and its traces part at cycle 25 of seed 1 (16 free entries, 7 slots) and cycle 19 of seed
2 (27 entries, 8 slots). Seed 1's open class came out equal by chance (1449 / 1449), so that seed
alone would have passed this copy. ``full`` took 2527 cycles with the copy against 2429.

What is not covered
-------------------

* A wait counts only a request that the core presents. In ``throughput`` and ``full`` the bench's
  core presents a request only to a ready thread, so their waits are zero by construction, and
  ``full``'s cost shows only in its cycle count. In ``random`` the core also presents requests of
  blocked threads on purpose, and most waits are threads held by their own sync slot or hold
  register, not by the resource sums.
* No run counts the cycles in which the fix alone lowers the ready bits, which would need the old
  sums computed beside the new ones in one run and would avoid the closed-loop divergence.
* Only the four runs above, two random seeds and the tile alone were run. The other runs of the
  tile bench, the top, and the netlists were not.
* The bound of three entries or six slots in the verdict is derived from the RTL, not measured.
