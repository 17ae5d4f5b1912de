ni_tile: power recovery by sizing
=================================

Release 1.1 asks for power recovery by sizing on paths with setup to spare (smaller cells, and
LVT cells on their RVT twins), within the margins of the specification (Clocks and modes). We
tried it on the tile in the clock tree hook, where the router still takes every change, and it
gains nothing. Under the virus, sign-off's power stayed within 0.1% of release 1.1's tile at a
margin of 20 ps and rose by 0.6% at 5 ps. The hook keeps the step, off by default, and we did
not take it to the top.

Where the tile's power goes
---------------------------

Sign-off gives the tile of ``release_4`` 2.911 mW under the virus at TT. Of that, 0.935 mW is
the clock tree and 1.416 mW the flops, and sizing touches neither. The combinational cells draw
0.561 mW and leakage is 0.011 mW. The 5,580 LVT cells come from the setup repair in the tree
hook. That repair sizes every cell together, on paths that meet as well, and on this tile it
gives::

    [INFO RSZ-0051] Resized 8609 instances: 1739 up, 0 up match, 1287 down, 5583 VT

Most logic cells are already the smallest size of their function that the flow may use
(``AO32x1``, ``OA222x2``, ``AND3x1`` and so on), so there is little left to downsize. Two bounds
on the routed tile of ``release_4`` show how little, with timing set aside. Both were measured in
the flow's own session with the virus activity of that netlist, every net named:

* every LVT cell on its RVT twin (5,580 cells): 2.932 to 2.906 mW, 0.9% less, setup -279 ps at SS.
* every logic and repair cell on the smallest RVT cell of its function that the flow allows
  (6,797 cells, clock tree, flops and hold buffers excluded): 2.904 mW, 0.9% less, setup -541 ps.

No sizing on this tile can reach 2% under the virus, even with every path allowed to fail.

What was tried
--------------

``flow/ni_tile/cts_repair.tcl`` now runs ``repair_timing -recover_power`` after the setup repair
and before the hold repair. It is set by ``POWER_RECOVERY_PERCENT`` (0 leaves it out, the
default) and ``POWER_RECOVERY_MARGIN`` (the setup slack in ps that the slowed paths keep) in
``flow/ni_tile/config.mk``. With the default, ``make tile-eco`` gives a routed DEF identical to
that of ``release_4`` (run ``sizing_base``).

* ``sizing_v1``, 100% of paths with slack and a margin of 20 ps. The flow reads about 6 ps less
  setup than sign-off on this tile (19.4 against 25.1 ps in ``release_4``), so 20 ps in the flow
  leaves room above the +20 ps that we asked of sign-off. The step resized 2,604 cells (474
  down, 338 up, 1,792 threshold swaps) and left 4,480 LVT cells. The repair after global
  routing resized nothing and added 263 hold buffers (271 in the base), and the ECO stage found
  nothing to repair.
* ``sizing_v2``, 100% and 5 ps, which is the ECO stage's own setup margin. At the tree it gave
  the same as v1. The repair after global routing keeps some ps in hand on the global-route
  wires, and it took much of the change back::

    [INFO RSZ-0051] Resized 1498 instances: 394 up, 0 up match, 73 down, 1031 VT

  That left 5,359 LVT cells and more power than before.

Results
-------

Each run is ``make tile-eco`` with four threads from the same synthesized netlist, with the
settings above on make's command line. ``sizing_base`` was built in ``build/ni_tile``, and v1
and v2 in ``build/sizing/v1`` and ``build/sizing/v2`` (``TILE_BUILD``). Sign-off figures come
from ``signoff run ... --only slack,electrical,power -j 4 --out build/signoff-s/NAME`` (``base``,
``v1``, ``v2``), on a copy of the tile's configuration whose ``[files]`` point at the run. The
power check simulates the virus on each run's own netlist. All three checks passed in every run.

==============================  ============  ============  ============
figure                          sizing_base   sizing_v1     sizing_v2
==============================  ============  ============  ============
recovery, margin                none          100%, 20 ps   100%, 5 ps
placed cells with taps          20,718        20,712        20,670
LVT cells                       5,580         4,480         5,359
hold buffers                    638           632           636
flow power at the tree, mW      2.923         2.918         2.917
flow power, routed, mW          2.935         2.937         2.952
flow setup SS, routed, ps       19.4          19.9          18.1
sign-off power, mW              2.911         2.913         2.929
sign-off combinational, mW      0.561         0.562         0.579
sign-off leakage, mW            0.0105        0.0095        0.0103
sign-off setup SS, ps           +25.1         +25.6         +26.2
sign-off hold FF, ps            +10.4         +10.5         +10.4
sign-off hold SS, ps            +32.9         +32.7         +33.2
==============================  ============  ============  ============

``sizing_base`` gives the figures of ``release_4`` exactly. Only the tile level was built, since
the tile gained nothing.

Flow power is ``report_power`` at TT in the flow's session on the stage's database, with the
placement estimate at the tree and the flow's extraction after routing. The activity was set net
by net from the tile's virus activity file of ``release_4`` (the one that the IR analysis reads),
as ``scripts/ir_map.tcl`` sets it. Names that the flow makes up (``net<N>``, ``clknet_*``) were
left out and set by propagation, because the repairs give these numbers out in a different order
in every run. With them, v1 read 2.871 mW against 2.932, a 2.1% saving that sign-off did not
see. Its hold buffers and repair nets had taken the activity of other nets with the same names.
Without them, the flow reads the same differences as sign-off.

The saving at the tree was about 0.005 mW (0.2%), from the LVT cells that the step swapped. v1
lost it again in routing and in its different hold buffers.

Not checked
-----------

* Only the slack, electrical and power checks of sign-off ran on these layouts. Equivalence,
  routing, DRC, LVS, IR, clocks, skew and the scan shift were not run on v1 and v2.
* Sign-off's power comes from a simulation without cell delays, so glitch power, which sizing
  also changes, is left out at every figure above.
* The bounds above use the activity of ``release_4``'s netlist, with the cells swapped in place,
  and were not routed or run through sign-off.
* Only recovery in the tree hook was tried. Recovery after global routing or in the ECO stage
  was not tried, because the bounds leave it less than 1% to gain.
