amethyst_ni placement: against the tile's placed view
=====================================================

The tile flow had placed ``ni_tile`` (73.008 x 73.17 um) but not yet written its views, so the
top's LEF and slow, fast and typical Liberty were written from the tile's placement database, one
corner a session, with the tile's constraints less their driving cells. The L shrank to
511.4 x 379.6 um, with a west leg 85.3 um wide and a south leg 122.0 um tall; the south leg grew
by 0.5 um to hold a third row of bumps.

Cause
-----

The stock place stage repairs only slew and load. Against the real view the misses were::

    u_tile4/scan_en (ni_tile)             300.03  483.27 -183.23 (VIOLATED)
    u_tile4/rst_n (ni_tile)               446.78  505.96  -59.18 (VIOLATED)
    g_port[0].u_injection.turn_mask[6]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_R)  882.00  892.61  -10.61 (VIOLATED)

The tile's ``scan_en`` pin asks for 615 ps of setup, because the tile's own scan_en net has no
tree before its clock tree stage; ``scan_en`` is a constant in ``func`` and ``capture``. The reset
register feeds all eight tiles from the corner over unrepeated wire, and the tile needs ``rst_n``
468 ps before the edge.

The view also showed 896 unconstrained endpoints: the corner's injection buffers store 28 bits of
each tile's ``inj_flit`` (class, destination tile, message bits, status and reserved) that the tile
drives from ties, and the view has no arcs for them.

Fix
---

The layout mode cuts setup to the tiles' ``scan_en`` pins. A placement hook runs setup repair and
legalizes again before the clock tree. The constant link bits are held at 0 by case analysis, with
the flit format as the reason.

==================================================  ============  ============
run                                                 WNS SS (ps)   TNS SS (ps)
==================================================  ============  ============
tile view, stock place stage                        -183.2        -699
scan_en cut, setup repair after detailed placement  +92.3         0
later top RTL (10,162 flops), same flow             +70.5         0
==================================================  ============  ============

The worst path is now the reset register to ``u_tile0/rst_n`` (+70.6 ps), then the injection
ports' credit counters (+73 ps).

Unchecked: hold, which waits for the clock tree. The views rest on the tile's placement, with ideal
clocks inside the tile; the tile's routed views will move every boundary figure.
