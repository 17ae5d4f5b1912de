amethyst_ni whole sign-off on the first routed top
==================================================

This is the first whole run of ``signoff/amethyst_ni.toml`` to its end, on the layout of run
``top_route_1`` (unchanged, since the tile's reset-armed invariants synthesize to the same
netlists) and the tile's passing run ``tile_signoff_2``. It took 57 minutes at eight jobs, 40 of
them in drc over 460 of the die's 2,296 windows.

A first attempt stopped in equiv and rtl at once: ``u_tile*/scan_in*`` under ``[[inserted]]``
ports matched no port of the final netlist, since a macro's pins are not ports. The tiles' scan
inputs are now held at 0 in the comparison instead, as the RTL ties them. With that, both checks
proved every item, the macros' 2,584 inputs and the four ``tile_pending`` registers that had been
undecided included. The run still ended in SIGNOFF FAIL, only because the pending rows for those
items were still listed while nothing failed under them. They are removed, so this run is not
the sign-off of the top. The release run of ``make signoff`` is.

=================  =======  ====================================================================
check              result   figure or note
=================  =======  ====================================================================
slack              pass     setup +26.2 ps at SS, hold +9.3 ps at FF (shift), 63,386 endpoints
gatesim            pass     24 of 24 runs, after the tiles' invariants wait for a full reset
drc                pass     no rule beyond those of stock blocks (245,506 markers in 15 such rules)
ir                 pass     1.08% VDD and 0.69% VSS at the virus power, 44 and 42 bump points
power              pass     64.2 mW, each tile copy counted at its own run's 6.445 mW
levels             pass     the tile's run passed on the same GDS and RTL
rebuilt            pass     the four committed tile views equal the rebuilt ones
mutants            pass     26 of 30 and 18 of 20; survivors listed below
equiv, rtl         fail     every item proved; failed on the two stale pending rows
=================  =======  ====================================================================

The six surviving mutants are the tracking table's entry writes in one tile copy (two), the
second-slot flag of an injection buffer, the link register's ``second_first``, bit 5 of a thread's
store counter (32 outstanding stores, which the release reserve may make unreachable) and bit 2
of an ejection queue's write pointer (the queue never holds more than four flits in any bench).

The exceptions check noted the false path into the tiles' scan inputs as a false path inside one
clock that needs the project's proof. Its comment in the constraints now names both proofs: the
tile's layout check, which finds only the chains' first SI pins behind each ``scan_in``, and the
tile's register-by-register equivalence with its RTL at ``scan_en`` = 0.

The check lines are in ``excerpts/amethyst_ni_signoff.txt``. The figures went into
``signoff.csv`` with ``--record``.
