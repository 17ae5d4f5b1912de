amethyst_ni: workload power at the 943 ps simulation clock (workloads_943)
==========================================================================

The workload and virus activity simulations of release 1.0 ran the clock at 940 ps, not 943 ps.
The top bench toggles its clock every ``period_ns / 2.0``, and the tile bench every 472 and
471 ps. Neither bench file sets a time scale, so the ``1ns/10ps`` of the cell models, which are
read first, stays in force for them. Both half periods then round to 470 ps. The wrappers set
1 ps precision for themselves only, and the activity file was written in ps.

Fix
---

The benches are locked, so the simulator's time scale override now sets ``1ns/100fs`` for every
file (``tools/workload_activity.mk`` and ``tools/virus_activity.mk``). A 1 ps override is not
enough, because the top bench's 471.5 ps half period rounds to 472 ps and gives 944 ps, which a
small probe showed. The simulator takes the activity start in ticks, so the makefiles pass ten
times the window's start in ps.

The wrappers sample on falling edges, which lie at N x 943 ps now, against N x 940 ps before.
Every window start, in ``flow/workloads.mk`` and the two virus windows in ``flow/ir.mk``, was
multiplied by 943 / 940 and rounded to the ps, so each window takes the same cycles as in
release 1.0 and starts at the same point within its first cycle:

==============  ================  ================  =============  ========
window          start at 940 ps   start at 943 ps   cycles         wrapper
==============  ================  ================  =============  ========
virus (top)     943,000           946,010           1004 to 5003   PASS
virus (tile)    1,886,000         1,892,019         2007 to 6006   PASS
``throughput``  188,000           188,600           200 to 1799    PASS
``random``      188,000           188,600           200 to 2799    PASS
``credits``     5,940,800         5,959,760         6320 to 6619   PASS
``reset``       1,616,800         1,621,960         1720 to 1879   PASS
``ordering``    1,635,600         1,640,820         1740 to 1919   PASS
``registers``   1,616,800         1,621,960         1720 to 1829   PASS
``locks``       178,600           179,170           190 to 269     PASS
``latency``     37,600            37,720            40 to 679      PASS
==============  ================  ================  =============  ========

The cycles are the indices of the sampled falling edges. Each wrapper's own rule passed with
the same traffic lines as release 1.0. Every net of every window has the same toggle count as
in release 1.0's files, for the nine workload windows and both virus activity files, so only the
time base moved.

The period shows in the activity file. The virus file starts at 946,010 ps and lasts
37,718,190 ticks of 100 fs, so it ends at 4,717,829 ps, which is exactly 5003 x 943 ps. Release
1.0's file ended at 943,000 + 3,759,820 = 4,702,820 ps, or 5003 x 940 ps. The tile's virus
file ends at 1,892,019 + 3,771,639 = 5,663,658 ps, or 6006 x 943 ps. ``scripts/workload_table.py``
now checks this for every window. A file must end on the last sampled edge of the stated
clock within 1 ps, where before it allowed 2% per cycle, which could not tell 940 ps from
943 ps. It fails on release 1.0's files when asked for 943 ps::

    workload_table: FAIL, /var/cache/amethyst-release-build/workloads/virus.saif lasts
    3759820.0 ps, not the 3771057.0 ps of 4000 cycles of a 943 ps clock from 943000 ps

Run
---

The layouts are the routed tile and top of the main build, whose netlists, DEFs and parasitics
are byte for byte those of release 1.0's run. The simulations and power sessions ran at commit
fb2fe8c with::

    make workload-power WORKLOAD_DIR=build/targets/workloads WORKLOAD_JOBS=3 \
        WORKLOAD_THREADS=1 WORKLOAD_POWER_THREADS=1

They took 28 minutes. The table step of that call failed on a missing ``--latency-share``,
because the script gained the argument while make was running. The same command was run again
at commit 1ff0931 and rebuilt only the table. ``make virus-activity IR_DIR=build/targets/ir
ACTIVITY_THREADS=1 -j 2`` gave both virus activity files, and both wrappers passed.

Total power of the flat block at TT, in mW:

==============  ===================  ===================  ======
workload        release 1.0, 940 ps  workloads_943        change
==============  ===================  ===================  ======
virus           65.253               65.128               -0.19%
``credits``     60.870               60.756               -0.19%
``throughput``  59.451               59.342               -0.18%
``locks``       57.554               57.450               -0.18%
``latency``     57.005               56.904               -0.18%
``ordering``    56.188               56.090               -0.17%
``registers``   55.867               55.768               -0.18%
``reset``       50.321               50.239               -0.16%
``random``      48.735               48.658               -0.16%
==============  ===================  ===================  ======

The order is unchanged and the virus still draws the most. The power falls by 0.16 to 0.19%,
not by the 0.32% of the longer cycle. The likely cause is that the analyzer takes the clock
network's activity from the constraints' 943 ps clock in both runs, so only the data nets
change. We did not confirm it.

Target checks on release 1.0
----------------------------

The table now also requires ``latency`` to draw at most 60% of the virus's power. On release
1.0's files at 940 ps and on this run it fails::

    workload_table: PASS, the virus draws the most, 65.253 mW
    workload_table: FAIL, latency draws 57.005 mW, 87.4% of the virus, limit 60%

    workload_table: PASS, the virus draws the most, 65.128 mW
    workload_table: FAIL, latency draws 56.904 mW, 87.4% of the virus, limit 60%

It also fails when ``latency`` is not among the workloads, when its power file is missing and
when a power file lacks its total.

``make -f flow/targets.mk cells`` counts the placed cells of both final DEFs. Fillers and
decaps are left out, and taps and every other placed instance are counted. Hold buffers are
the instances named ``hold`` and a number, and clock buffers those named ``clkbuf`` or
``tile_clock``. It reproduces the 24,195 and 46,127 of run ``release_3`` and fails::

    check_cells: ni_tile      24,195 placed (taps 997, hold buffers 3,633, clock buffers 469,
                 others 19,096), 10,666 fillers and 10,119 decaps left out
    check_cells: amethyst_ni  46,127 placed (taps 10,498, hold buffers 9,553, clock buffers 1,014,
                 others 25,062), 22,393 fillers and 123,192 decaps left out
    check_cells: block        8 x 24,195 + 46,127 = 239,687 placed, taps 18,474, hold buffers
                 38,617, clock buffers 4,766, others 177,830
    check_cells: FAIL, 239,687 placed cells, 15,687 over the limit of 224,000

The main build's DEFs give the same lines. The script was also seen to fail on a missing DEF,
on a tile DEF with one component line removed (44,980 declared, 44,979 listed) and on a top
DEF with seven tile instances. It passes on release 1.0 with a limit of 240,000. Hold buffers
are 38,617 of the block's cells, more than twice the excess.

Open and unchecked
------------------

* ``make ir-map`` and sign-off's own ir check were not rerun with the 943 ps virus files. Their
  toggle counts equal release 1.0's, so only the time base differs.
* The cause of the smaller than expected power change is not confirmed.
* The ``locks`` and ``credits`` runs still print the bench's BENCH FAIL lines for its case
  files, as in release 1.0, since the simulator splits their words at every r.
* ``cells`` is not yet a target of the top makefile, which does not include
  ``flow/targets.mk``.
* The hold and clock buffer groups rest on instance names. A buffer that a later step renames
  falls into the others.
