amethyst_ni IR: tile copies at their own power
==============================================

Release 1.1 should have no more combined IR drop than release 1.0, which reached 1.30% on VDD and
1.03% on VSS at 1.25 times the virus power. Every figure below comes from the layouts, SAIF files
and analysis folders of run ``release_4``. No layout was rebuilt and no simulation was run again.

Cause
-----

``make ir-map`` used to give every tile copy in the top's analysis the power of the tile
testbench's own virus (2.991 mW). In the top's virus run the copies draw 4.117 to 4.127 mW, so
the check scaled its maps instead. The tile's drops were multiplied by 1.380 (the busiest copy
over the tile's own run) and the whole top map by 1.240 (the top's total with every copy at the
busiest copy's power, over the analysed total). This gave 1.24% VDD and 1.12% VSS at 1.25 times,
above release 1.0 on VSS.

The estimate is wrong both ways. The top's own cells are already at their own virus activity, yet
their drop was raised by 24%, and the worst instance of each rail is one of those cells at the
inner corner. The straps over the tiles carry the copies' current, which rose by 38%, so the 1.240
factor is too small there. Scaling the tile's map also assumes that the top's activity spreads
over the tile just as the tile testbench's does, which it does not (below).

Change
------

The copies' list that the tile's run writes (``copies.txt``, each copy's power from the top's
SAIF at that copy's scope) now drives the top's run, where each copy gets its own power with
``set_pdnsim_inst_power``. The top's run fails when a copy in the DEF has no row, when the list
has a copy that the DEF lacks, or when a row does not read as a name and a positive power.

The tile's run then annotates the tile with the busiest copy's nets (``u_tile0``) and solves both
rails again into ``busiest_copy/``. The copy scopes of the top's SAIF match the tile's nets one to
one, because the top's simulation runs the same tile netlist, and the annotation fails on any net
missing from either side. The combined map takes the tile's drops from that analysis and uses no
scale factor apart from the judged 1.25. The tile's own virus is still solved and reported for
reference. The combined map also fails when the copy analysis is not at the busiest copy's power
or when the top was not analysed with the listed copies' power.

Results
-------

The old figures come from the scaling script at commit 2cd8da2, run on ``release_4``'s own
``ir`` folders (run ``ir_scaled``, folder ``build/ir_scaled``). The new ones come from ``make
ir-map`` at the change, with its layout and SAIF variables pointed at copies of ``release_4``'s
DEF, SPEF, netlist, view and SAIF files, so both analyses were redone with 4 threads and nothing
was rebuilt (run ``ir_copies_1``, folder ``build/ir``, 4 minutes for the tile and 4 for the top).
Figures are worst drops in % of 0.7 V at 1.25 times the virus power.

==================================  =============  =============  =============  =============
worst drop                          VDD before     VDD after      VSS before     VSS after
==================================  =============  =============  =============  =============
tile alone                          0.19% (1.34)   0.14% (0.96)   0.19% (1.32)   0.14% (0.95)
top alone, its own cells            1.24% (8.68)   1.03% (7.20)   1.12% (7.87)   0.92% (6.42)
top over a tile, on its M7 straps   0.63% (4.42)   0.65% (4.53)   0.39% (2.73)   0.42% (2.93)
combined                            1.24% (8.68)   1.03% (7.20)   1.12% (7.87)   0.92% (6.42)
==================================  =============  =============  =============  =============

Figures in parentheses are mV. Before, the tile row is the tile's own virus scaled by 1.380, and
after, the tile at ``u_tile0``'s activity. The tile's own virus alone gives 0.14% on both rails
(0.97 and 0.96 mV). The worst instances are unchanged (``clkbuf_7_0__f_clk`` at (64.53,
79.65) um on VDD, ``output2500`` at (50.19, 75.06) um on VSS). Both rails are now below release
1.0's figures. The top's analysed power rises from 37.870 mW to 46.908 mW (13.944 mW of its own
cells and 32.964 mW in the copies). From the top's log::

    Copies: 8 in build/ir/ni_tile/copies.txt, 32.964 mW together
    Power: 46.908 mW, 13.944 mW of it in the level's own cells

At ``u_tile0``'s activity the tile draws 38% more than in its own virus, yet its worst drop falls
slightly (0.776 to 0.767 mV on VDD, 0.767 to 0.756 mV on VSS at 1 times), while the mean drop
rises by 39% (0.049 to 0.068 mV on VDD). The worst cells are clock buffers at x = 62.6 to 62.9 um,
y = 40.2 to 43.5 um (``clkbuf_0__06268_`` and ``clkbuf_leaf_11_clk`` on VDD), and the drop there falls, so the top's
virus puts its extra current elsewhere in the tile than the tile's own virus does. We did not trace
which nets make the difference.

A ``copies.txt`` with ``u_tile3`` removed (run ``ir_bad``, folder ``build/ir_bad``) stops the
top's run, so ``make ir-map`` fails::

    [ERROR GUI-0070] ir_map: build/ir_bad/ni_tile/copies.txt gives no power for the tile copy u_tile3
    make: *** [flow/ir.mk:111: build/ir_bad/amethyst_ni/summary.txt] Error 1

On a list with the row ``u_tile5 4.1e-3mW`` (folder ``build/ir_bad_row``), the combined map stops
with ``unreadable line`` and ``ir_map: FAIL``.

Not checked
-----------

Only the busiest copy's activity is solved in the tile. The other seven copies take its map,
although they draw 0.25% less at most. The tile's worst drop did not follow its total power
above, so a copy that draws less could still have a slightly larger local drop. The SAIF files of
``release_4`` were reused here without running the simulation again. The release run
``release_5``, whose layouts are those of ``release_4``, then ran ``make ir-map`` from its own
simulations and gave the same figures (1.03% VDD, 0.92% VSS). Sign-off's own IR check still
counts each copy at the tile's sign-off power.
