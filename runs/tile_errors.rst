TILE_ERRORS: eight store errors in one clk cycle (make tile-errors)
===================================================================

TILE_ERRORS adds the ``cfg_error`` pulses of all eight tiles, up to eight in one ``clk`` cycle
("Amethyst-NI interface", Error counters). Eight store errors in one cycle cannot be made at the
block's ports (``runs/eco2_benches.rst``), so we drive the counter directly. The bench
``tests/ni_top_tile_errors_tb.sv`` holds ``ni_top_config`` with the top's reset register and
configuration clock divider, wired as ``amethyst_ni`` wires them, and drives the eight
``tile_error`` bits from a ``clk`` flop, as the tiles' ``cfg_error`` registers do.

How the counter crosses to cfg_clk
----------------------------------

The pulses arrive on ``clk`` and the counter is a ``cfg_clk`` register. ``cfg_clk`` is ``clk``
through a clock gate that is open every other cycle, so both clocks share one root and every
``cfg_clk`` edge is a ``clk`` edge. There is no synchronizer. The crossing is timed as one domain,
and the ``clk`` side holds the pulses until a ``cfg_clk`` edge takes them:

==================  ===========  ==================================================================
register            clock        what it holds
==================  ===========  ==================================================================
``tile_error_in``   ``clk``      the eight pulses, one cycle later
``tile_pending``    ``clk``      five bits, the number of pulses since the last ``cfg_clk`` edge,
                                 restarted from the cycle's own pulses where ``cfg_phase`` is high
``tile_errors``     ``cfg_clk``  the counter, plus ``tile_pending`` at each edge, held at 0xFFFF,
                                 cleared by a write with a strobe (pending pulses dropped with it)
==================  ===========  ==================================================================

A pulse that ``tile_error_in`` takes at edge *n* joins the count at the first ``cfg_clk`` edge at
or after *n* + 2. So at most sixteen pulses join at one edge, eight from each cycle of a ``cfg_clk``
period, which fits ``tile_pending``'s five bits.

The bench's model follows the ``cfg_clk`` edges that the divider makes and holds ``tile_errors`` to
that rule after every ``clk`` edge. It also checks every AXI4-Lite read of TILE_ERRORS and that
each ``cfg_clk`` edge comes exactly where ``cfg_phase`` (or the reset) says. A clearing write takes
effect at the edge where ``axi_bvalid`` rises. Each test also reads the counter through AXI4-Lite
after four quiet cycles and compares it with the plain sum of the pulses.

What was driven
---------------

================  ===============================================================================
test              stimulus
================  ===============================================================================
``eight``         all eight tiles in one cycle with ``cfg_phase`` high, then low, then in both
                  cycles of one ``cfg_clk`` period (16 at one edge) and across two periods
``counts``        each of the 256 patterns of the eight bits in both phases, then every pair of
                  counts 0 to 8 in two consecutive cycles, starting in either phase so that the
                  pair joins at one edge or at two, with the ones at a random place (162 pairs,
                  each cleared and read)
``back_to_back``  eight every cycle for 600 cycles, 40 reads while the count moves
``random``        200 bursts of 1 to 40 cycles at random densities, with 300 random clears,
                  writes without strobes, LOCK_ERRORS writes and reads beside them
``clear``         clears, writes without strobes and LOCK_ERRORS writes at eight offsets
                  against eight pulses a cycle
``saturation``    8,191 cycles of eight (65,528), then 7 (0xFFFF) and one more; 65,528 and
                  sixteen in one period; eight a cycle at 0xFFFF, a clear and eight more
``reset``         a reset of 16 and 17 cycles in the middle of eight pulses a cycle, with eight a
                  cycle after it (the pulse at edge 0 is dropped, the next 64 count)
================  ===============================================================================

Results
-------

``make -f flow/tile_errors.mk tile-errors`` on the files of commit c964ce1 (Verilator 5.046, 2 threads) passed
in 59 s, most of it spent building the seven benches. Each run simulates about 35,000 ``clk``
cycles in 0.02 s. Seeds 1, 2 and 3 pass on ``rtl/`` with no mismatch in any test. From seed 1::

    cycles with cfg_phase 0 by pulses 0 to 8: 2591 194 216 245 267 263 240 212 13378
    cycles with cfg_phase 1 by pulses 0 to 8: 2617 198 216 254 257 266 229 208 13362
    cfg_clk edges by pulses joined 0 to 16: 2435 84 109 125 137 146 139 162 188 151 119 150 108 123 106 77 13248
    BENCH PASS

So eight pulses in one cycle were counted as eight 26,740 times, and sixteen pulses joined at one
``cfg_clk`` edge 13,248 times. The bench fails its own run unless it reaches both.

Faulty copies
-------------

Each copy is ``rtl/`` with one ``sed`` edit of ``ni_top_config.sv`` under
``build/tile_errors/rtl-COPY``, and must end in ``BENCH FAIL`` on seed 1 (a crash or time-out does
not count). All six did. The table gives the mismatches per test.

=========  ==========================================  =====  ======  ============  ======  =====  ==========  =====
copy       edit                                        eight  counts  back_to_back  random  clear  saturation  reset
=========  ==========================================  =====  ======  ============  ======  =====  ==========  =====
seven      the cycle's count in three bits (8 adds 0)  50     940     657           2820    689    24728       143
dropped    tile 7 left out of the count                50     2838    657           3847    689    24728       143
pending    ``tile_pending`` in four bits (16 adds 0)   24     30      647           2245    689    24720       135
phase      ``tile_pending`` restarted where            36     3264    657           3861    689    24728       139
           ``cfg_phase`` is low
wrap       the counter wraps past 0xFFFF               0      0       0             0       0      102         0
strobe     a write without strobes also clears         0      0       0             1989    201    0           0
=========  ==========================================  =====  ======  ============  ======  =====  ==========  =====

Two of the ``seven`` copy's failing lines::

    BENCH FAIL cycle 21: TILE_ERRORS holds 0x0000, expected 0x0008
    BENCH FAIL cycle 29: eight with cfg_phase high: TILE_ERRORS read 0, expected 8

What is not covered
-------------------

* This is a bench, not a proof. It covers the listed combinations and three random seeds.
* The bench holds the counter to the RTL's exact latency and to the clear at the response edge.
  The interface says only that a pulse is held until the next ``cfg_clk`` edge and that a write
  clears the counter, so a design that met the interface with another latency, or that kept
  the pending pulses through a clear, would fail here.
* The tiles are not in the bench. That tile *i*'s ``cfg_error`` drives ``tile_error[i]`` was read
  in ``rtl/amethyst_ni.sv``, not simulated.
* Scan shift (``scan_en`` high, which holds the gate open) and LOCK_ERRORS's own count are not
  driven. ``lock_error`` is tied low.
* The runs are two-state with random initial values, on RTL only. The bench is in no sign-off
  configuration and in neither ``make ci`` nor ``make signoff``.
