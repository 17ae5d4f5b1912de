amethyst_ni: workload power against the virus (workloads_1)
=============================================================

The requirements make the power virus the heaviest load of the block, and the IR maps are drawn
at its power. We checked that claim against every top bench workload that moves data.
``make workload-power`` (``flow/workloads.mk``) runs each test on the routed netlists of both
levels in a window of its steady part, takes the power of the flat block at the typical corner in
one session per workload, with the parasitics of both levels and the window's activity on every
net, and fails unless the virus draws the most.

The layouts are the routed tile and top that were in ``build/`` while the checkout stood at
f343162 (tile netlist written at 11:30, top at 12:30). Both levels were about to be rebuilt, so we
copied the netlists, DEF, parasitics and views to ``build/workloads/snapshot`` and pointed the make
variables at the copy. The run of record, ``workloads_1``, is ``make workload-power`` at commit
8bb671f with those variables. It took 49 minutes with two sessions side by side.

Windows
-------

Each test was first simulated with a probe that counted flits, resets and busy tiles every 20
cycles. A window lies where the test's own generator keeps every tile busy, or, for the directed
``locks`` and ``latency``, in the busiest stretch without a reset. The wrapper
``tb/amethyst_ni_workload_tb.sv`` holds each test's rule and stops the run when a window breaks it.
It was seen to fail on windows of ``reset``, ``credits`` and ``registers`` that ran 2 to 25 cycles
past the end of their generator's work (``8 with a tile out of work``), which were then
shortened. ``reset_cdc`` is left out, because it resets the block every few dozen cycles and moves
single loads in between. The virus takes the window of the virus activity file.

The power script was seen to fail on an activity file of the other wrapper's scope::

    workload_power: FAIL, build/workloads/bad/other_scope.saif has nets outside
    amethyst_ni_workload_tb/bench/dut, in amethyst_ni_activity_tb/bench/dut

Cause
-----

The first comparison, with the stores-only virus of the requirements, failed. The virus drew
53.6 mW, and six workloads drew more, the busiest window of ``credits`` 61.5 mW. A store sends two
flits and gets a one-flit acknowledgment, so at two flits a cycle in, the virus brought back only
one flit a cycle, and stores never write the tracking table's load words (2,048 flops a tile) or
the core response data. The load workloads bring back two data flits a cycle.

The second finding is that the bench's own stimulus sets a high floor. The bench drives random
values on every core request input and on each idle ejection flit, and the tiles register the
request inputs every cycle. ``latency`` moves 0.06 flits a cycle and still draws 58.6 mW.

Fix
---

The virus now also loads (commit a23f814, ``test_virus`` and its generator in the top bench). In
every tile thread 0 keeps stores with alternating data queued into two words, one pattern in
each, and threads 1 to 7 load the two words by turns. The variants below ran on copies of the
bench with the same scripts, layouts and window.

=====================================================  =======  ===============  ========
virus                                                  ejected  acknowledgments  total mW
=====================================================  =======  ===============  ========
stores only (before)                                   1.00     1.00             53.62
threads 0 and 1 store, the others load the two words   1.60     0.40             60.12
thread 0 stores, the others load                       1.78     0.22             61.85
as above, with word addresses that are complements     1.78     0.22             62.86
the same with threads 0 and 1 storing                  1.60     0.40             60.89
committed                                              1.78     0.22             66.21
=====================================================  =======  ===============  ========

Flits and acknowledgments are per cycle over both ports. The committed virus is the fourth row
with the two words in home slots i and 7 - i, the tiles that share a port in opposite phase, and
the homes answering in request order on the request's port. Each word holds the complement of its
address, so a store's head and tail flits differ in nearly every payload bit, and the load data
at each core port change in all 64 bits from one response to the next (0.195 toggles per bit and
cycle, at 0.195 responses a core).

Results
-------

``workloads_1``, from its log (kept in ``build/workloads/workloads_1``)::

    workload_table: virus      window 4000 cycles of 940.0 ps, injected 1.000 + 1.000, ejected 0.888 + 0.888 per cycle, inj flit 0.331, ej flit 0.438, req data 0.500, rsp data 0.195, power 41.968 + 24.144 + 0.098 = 66.210 mW
    workload_table: credits    window 300 cycles of 936.9 ps, injected 1.000 + 1.000, ejected 0.993 + 0.980 per cycle, inj flit 0.184, ej flit 0.309, req data 0.498, rsp data 0.197, power 39.711 + 21.680 + 0.099 = 61.490 mW
    workload_table: PASS, the virus draws the most, 66.210 mW

The same table on the stores-only virus, whose window was simulated with the bench before commit
a23f814 and whose power session was rerun with the final scripts, the other workloads taken from
``workloads_1``, fails as it should::

    workload_table: virus      window 4000 cycles of 940.0 ps, injected 1.000 + 1.000, ejected 0.500 + 0.500 per cycle, inj flit 0.285, ej flit 0.386, req data 0.500, rsp data 0.000, power 35.514 + 18.006 + 0.101 = 53.620 mW
    workload_table: FAIL, the virus draws 53.620 mW and throughput (60.219 mW), credits (61.490 mW), ordering (56.783 mW), registers (56.366 mW), locks (59.210 mW), latency (58.577 mW) as much or more

========================  ===============  ===============
total power (mW)          stores only      committed virus
========================  ===============  ===============
virus                     53.62            66.21
``credits`` (busiest)     61.49            61.49
``throughput``            60.22            60.22
``locks``                 59.21            59.21
``latency``               58.58            58.58
``ordering``              56.78            56.78
``registers``             56.37            56.37
``reset``                 50.57            50.57
``random``                49.07            49.07
========================  ===============  ===============

The full table with traffic and toggle rates stands in "Amethyst-NI specification", section
"Heaviest load". In
the virus window each mesh port injects a flit in every cycle, and 0.888 flits a cycle come back
on each port, 0.111 of them store acknowledgments. Toggle rates, in toggles per bit and cycle on
the block's ports, are 0.331 on both injection flit buses, 0.438 on both ejection flit buses,
0.500 on the core request data and 0.195 on the core response data.

The virus activity file of ``make virus-activity``, run on the same layouts, gives the same
toggle counts as this run on all but 244 of 223,835 nets. The differences on those nets add up
to 0.11% of all toggles, and the totals agree within 0.001%. The likely cause is the random start
state of the registers, which may depend on the hierarchy above the bench, where the two wrappers
differ. We did not confirm it. The virus activity wrapper passes on the new virus with 1.777 flits
ejected a cycle.

Open and unchecked
------------------

* Store acknowledgments now return at 0.22 a cycle. The requirement's acknowledgment every cycle
  holds only if load data count as acknowledgments, which is the reading taken here.
* The analyzer's ``read_saif`` looks names up as pins, and found only the 2,314 port pins in the
  simulator's net-based file. The script therefore sets each net's activity on its pins and
  fails unless every one of the 223,803 nets to cells has an entry. 32 declared wires with no
  connection, unknown through the window, are the only entries left out.
* The bench's clock runs at 940 ps in the simulator, because its half period is rounded to the
  10 ps precision of the cell models' timescale. The activity, and so the power, is about 0.3%
  high for every workload alike, and windows are placed by simulated time.
* In the simulator ``"\r"`` compares equal to the letter r, so the bench's case-file parser splits
  words at every r. ``locks`` and ``credits`` print BENCH FAIL lines and skip their case files
  there. The windows of both avoid those steps, but ``locks`` is then not the test that sign-off
  runs in Verilator.
* Windows other than the virus, ``throughput`` and ``random`` are short (80 to 640 cycles), and
  every run uses the bench's default seed and the typical corner only.
* The power floor from the bench's random idle inputs is part of every figure here, the virus
  included. Real cores may hold their request lines when idle.
* The tile bench's virus is unchanged, and the IR maps count every tile placement with that
  run's power. The IR script's tile run on these layouts gives 6.54 mW for the tile's own virus
  and 6.02 to 6.03 mW for each copy in the new top virus, so the tile's run still bounds them.
  ``make ir-map`` on the same layouts with the new virus passes: the top's own cells draw
  16.6 mW, and the worst combined drop at 1.25 times the power is 1.63% on VDD and 0.98% on VSS
  (limit 3%). Sign-off's own ir check was not rerun with the new virus.
* After the bench change, sign-off's bench check (15 of 15 items) and mutants check (29 of 30
  and 19 of 20, the same two survivors as in release_2) were rerun at the top and pass. Its
  coverage check was not rerun.
