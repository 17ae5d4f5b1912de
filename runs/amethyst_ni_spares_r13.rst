amethyst_ni: spare cells and the tile's tree in release 1.3
===========================================================

Release 1.3 builds both levels again from ``rtl/`` with groups of spare cells ("Amethyst-NI
specification", Spare cells). The first layouts showed that a spare flop on the clock tree is not
free, so the flops were tied off like every other spare input. The tile's own skew then read
46.1 ps at SS against release 1.2's 39.8 ps, and two tree settings were tried against it. This
record has those runs. The release figures are in ``runs/release_7.rst``.

How the runs were made
----------------------

Each tile run is ``make tile-eco`` from the synthesis of ``rtl/`` (16,265 cells), in the main build
or, for the trials, with ``TILE_BUILD`` set to its own folder and the setting on make's command line.
Skew is ``make skew-tile-SS`` on the run's ``6_final.v`` and ``6_final.spef``. Power and slack are
sign-off's (``signoff run ... --only power,slack -j 4`` on a copy of ``signoff/ni_tile.toml`` whose
files point at the run, or the whole run for ``tile_2``). The top's first run is ``make top-final``
against ``tile_1``'s views.

Spare flops on the tree
-----------------------

In ``tile_1`` the spare flop of each group had its clock on ``clk`` and its scan pins in a chain,
as the plan had it. Its tree had 675 buffers, and sign-off read 3.2265 mW at the virus against
release 1.2's 2.9114 mW, 0.27 mW of it in the clock buffers::

    release 1.2   clock buffers 603   0.858 mW
    tile_1        clock buffers 675   1.129 mW, spares 0.032 mW

``tile_0``, the same netlist with no spares at all, built a tree of 564 buffers. At the top, the
first placement against ``tile_1``'s views had 47,215 placed cells against release 1.2's 41,243:
about 200 more clock buffers for the 120 spread spare flops, and 8,774 hold buffers against 4,857,
most of them on the scan links that the stitch had drawn from the spare flops in the margins and
channels to the nearest top flops. The spare flops have no function until a change uses them, so
they are tied off and stand outside the chains (``tile_2``), and the specification says how a
change wires one in.

Tile trials
-----------

===========  ==========================================  =======  =====  =====  ======  =====  =====
run          change                                      clock    tree   skew   power   setup  hold
                                                         buffers  skew   SS     mW      ps     ps
===========  ==========================================  =======  =====  =====  ======  =====  =====
release 1.2  ECO tile of release 1.2                     603      15.2   39.8   2.9114  27.2   10.4
tile_0       no spares                                   564      19.3   --     --      --     --
tile_1       spare flops on the tree and in the chains   675      25.4   --     3.2265  27.4   10.7
tile_2       spare flops tied off (kept)                 627      25.4   46.1   2.9522  24.6   9.0
tile_b       tile_2 with the tree's skew bound at 30 ps  701      13.2   36.0   3.1736  19.5   10.7
tile_c       tile_2 with leaf clusters of 12 within      775      19.4   39.9   2.9844  19.0   7.5
             25 um, as the top's tree
===========  ==========================================  =======  =====  =====  ======  =====  =====

Tree skew is the tree builder's own figure on estimated wires, skew at SS is ``make skew-tile-SS``
on the routed tile, and setup (SS) and hold (FF) are sign-off's. "--" was not measured.

The tree builder reported the same reserve in every run ("51 ps are kept back for what cells,
legalizing and routing may add ... which takes up the limit of 40 ps"), so it balances the tile's
tree as well as the placement lets it, and routing adds about 25 ps to its own figure. In
``tile_2`` the earliest pins are free leaves near the tracking table (``clknet_leaf_17`` to
``_23``) and the latest are the small groups behind the table's clock gates, as in release 1.2.
Raising the early leaves in the ECO stage, as the top does, was judged on ``tile_2``'s arrivals: the
39 leaves more than 20 ps ahead of the latest mean would gain about 4 ps, and the 7 ps needed take
about 100 leaves, each a BUFx2 on a clock net.

``tile_b`` met the skew but its tree came 45 ps later (latency 293 to 306 ps on the estimate) with
74 more buffers, and the tile drew 7.5% more power. ``tile_c`` used the top's clusters, which in
release 1.0 took the gated leaves out of the late tail: 39.9 ps, 0.1 ps above the aim, for 148 more
buffers, 1.1% more power and 5.6 ps less setup. We kept ``tile_2``, whose tree costs the least, and
the tile's skew stays open in ``signoff/pending``.

Spares of the release
---------------------

The outline line of the floorplan and the hook's lines of ``tile_2`` and of the top::

    Outline: 16265 cells, 6217 flops to swap, 3363.4 um2 of cells with 27.0 of spares, 41.4 of taps, core 76.680 x 76.680 um, die 78.840 x 78.840 um, 57.9% utilization
    Spares: 25 groups of 10 cells, centres moved up to 0.11 um to free sites, 0 short rows blocked
    spare_sites: 120 groups cover the rows within 21.5 um
    Spares: 120 groups of 10 cells, centres moved up to 1.62 um to free sites, 308 short rows blocked

``make spares`` on the routed levels of the release run is in ``runs/release_7.rst``.

Not run
-------

The tile trials were not taken through the top, so the hierarchy's skew with ``tile_b`` or
``tile_c`` is not known. No tree setting beyond these two was tried.
