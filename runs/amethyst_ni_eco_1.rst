ECO 1: next tags clear in reset, on release 1.1's routed layouts
================================================================

The tracking table's 32 ``next_tag`` fields of every tile now clear in reset (design review, ECO
review, ECO-1). The change is made on release 1.1's final routed databases, which make rebuilds
byte for byte (``eco/release_1.1_layouts.sha256`` holds run ``release_5``'s checksums of both
DEFs). ``eco/rtl.patch`` and ``eco/tests.patch`` are applied to a copy of ``rtl/`` and ``tb/``
under ``build/eco/src``, and the two ECO configurations read that copy. The runs below were made
in the working checkout at commits 1812dbd (tile) and 9d3be53 (top). Release run ``release_6``
repeats them from a clean clone (``runs/release_6.rst``).

Tile
----

``flow/ni_tile/next_tag_eco.tcl`` loads release 1.1's ``6_final.odb`` in a flow variant of its
own. It finds the 160 flops by their register names (``u_tracking_table.next_tag[e][b]``,
sequential masters only, and stops on any other count), walks the reset tree from the ``rst_n``
port through its buffers and inverters, and keeps the 34 nets of true polarity, the port's own
among them. One ``BUFx12f`` stands at the flops' centre and takes the reset from the true net
with a pin nearest to it, ``net1590``. Each flop's D net moves to input A of a new ``AND2x2``
whose B is the buffer's output and whose output drives the flop. The fill is taken out, every
other cell is locked, and detailed placement legalizes the 161 new cells, at most 1.4 um from
where they were put. The wires of the 161 existing nets whose pins changed (160 D nets and
``net1590``) are taken up, and incremental global routing and detailed routing connect them. The
router ended its passes with no violation and check_antennas found none. Fill is placed again,
and the flow's final report extracts the tile and writes the DEF, netlist and GDS. The stage
takes about a minute.

::

    ECO: 160 next tag flops
    ECO: reset tree of 65 nets, 34 of true polarity
    ECO: reset buffer at (69.186, 18.798) um from reset net net1590, 9.243 um away
    ECO: 161 cells added
    ECO: 161 existing nets with new pins, 161 wires taken up

The first trial (``eco_tile_1``) had the plan's first form, eight ``BUFx2`` for groups of 20
flops, all of which the stage hung on ``net1590``: 168 cells added, 330 nets rerouted, setup
+24.9 ps. The review's ER-1 took the buffers to one, and the goal of ``cells_added`` to 161.

=================================  =====================  =====================
tile, sign-off figures             release 1.1            ECO (``eco_tile_2``)
=================================  =====================  =====================
cells added, removed, moved        (start)                161, 0, 0
nets rerouted (frozen check)       (start)                323
setup at SS                        +25.1 ps               +27.2 ps
hold at FF                         +10.4 ps               +10.4 ps
power at the virus                 2.9112 mW              2.9114 mW (+0.01%)
leakage                            10.52 uW               10.55 uW
placed cells (sign-off, no taps)   19,721                 19,882
cell area                          3,696.9 um2            3,711.2 um2
wire length                        141,665 um             141,972 um
IR drop, VDD and VSS               0.11%, 0.11%           0.11%, 0.11%
clock skew at SS                   19.3 ps                19.3 ps
=================================  =====================  =====================

Our own timing session on sign-off's databases and SS parasitics in ``func`` (commands in
``build/eco/sta``, not committed) gives the paths that the plan named:

=========================================  =====================  =====================
path at SS, ``func``                        release 1.1            ECO
=========================================  =====================  =====================
worst into a ``next_tag`` D pin             +178.8 ps              +92.4 ps, from
                                                                  ``rst_n`` through the
                                                                  new buffer and gate
worst ``rst_n`` endpoint                    +27.2 ps               +29.3 ps
                                           (``after_last[7]``)    (the same)
``net1590``'s own loads, worst              +56.4 ps               +55.4 ps
worst hold into a ``next_tag`` D pin, SS    +87.8 ps               +114.7 ps
=========================================  =====================  =====================

The tile's sign-off run of the ECO ends with every check passed but ``record``, which has no row
for the new configuration until a run with ``--record``. ``equiv`` proves the edited netlist equal
to the resynthesized patched RTL (16,265 cells), and ``rtl`` proves it equal to the patched RTL::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  rtl          5 of 5 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed

Top
---

The top keeps release 1.1's routed database. ``make top-func-eco`` copies it into a flow variant,
times it on the flow's extraction with the ECO tile's views in the repair stage of
``flow/eco.tcl``, which found nothing to repair, and merges the GDS again with the ECO tile's::

    ECO before: setup 23.1 ps, hold 15.3 ps, slew 0, capacitance 0, fanout 0, instances 186188
    ECO: nothing to repair (setup margin 5 ps, hold margin 10.2 ps)

The ECO tile's LEF equals release 1.1's, and its Liberty views differ in a few port slews. The
top's first sign-off run (``eco_top_1``) stopped its frozen check with "frozen.start is the final
layout itself", because the top's DEF was byte for byte release 1.1's, and its goals on the
frozen figures had no figures. The stage now writes the DEF with a first comment line naming
it. In a trial with such a copy the frozen check compared the two item by item and passed (7 of
7). That run also read no committed ECO views yet (``rebuilt``), and its ``levels`` check read the
tile run's FAIL on ``record``. Every other check passed:

=================================  =====================  =====================
top, sign-off figures              release 1.1            ECO (``eco_top_1``)
=================================  =====================  =====================
setup at SS                        +38.5 ps               +38.5 ps
hold at FF                         +12.8 ps               +12.8 ps
power at the virus                 38.599 mW              38.601 mW (+0.005%)
synthesized cells of the top       17,449                 17,458 (resynthesized
                                                          against the ECO views)
mutants (all, control)             29 of 30, 20 of 20     29 of 30, 20 of 20
=================================  =====================  =====================

Metal-only form
---------------

Release 1.1 has no spare cells, so this ECO adds cells in the base layers and is an all-layer
change. A metal-only version of the same change would have needed 160 spare two-input AND gates
(or NAND gates with an inverter each, 320 cells) and one strong buffer placed near the tracking
table before release 1.1 was routed, with their inputs tied off, and it would have rewired the
same 161 nets and the 161 new ones on the metal layers alone.

Checks of the stage
-------------------

``make release-1.1-layouts`` passed on the rebuilt DEFs. With the first digit of the tile's
checksum changed in a copy of ``eco/release_1.1_layouts.sha256``, the same command reported the
tile's DEF as FAILED and exited with 1. The stage stops unless it finds exactly 160 next tag flops,
each with a connected D pin, and ``scripts/eco_picture.py`` exits with 1 when its patterns match
another count of cells (seen on release 1.1's DEF, which has none of the new cells).

Not covered
-----------

* The new reset paths were timed by sign-off and by our session at SS in ``func`` only. Capture
  and shift were timed by sign-off alone.
* Release 1.1's worst reset paths were not compared at FF.
* Run ``release_6`` is the first whole top run with the stage's DEF header; its frozen check
  passed with 0 cells added, removed or moved and no net rerouted.
