ni_tile grid: M5 straps at 2.7 um
=================================

The tile may lose 0.5% of its supply to static drop, its share of the block's limit. The first
grid had a VDD and VSS pair of M5 straps every 5.4 um. We estimated the drop on the fourth
placement with the flow's own grid analysis, at the typical corner (0.7 V), fed at the M6 straps
that are the tile's supply pins. The power came from a flat 25% activity on the inputs, with
``rst_n`` and ``scan_en`` held still, which gave 16.2 mW. That is more than the tile's share of
the virus is likely to draw, so these figures are estimates only.

A first try left ``rst_n`` toggling too, and showed a 9.4 mV spot on one row at (68, 49) um, where
the reset tree's large buffers sit together. The reset does not toggle in operation, so it was
held still for the comparison below.

=================== ============ ============ ============ ============
M5 strap pitch      VDD worst    VSS worst    VDD mean     WNS (ps)
=================== ============ ============ ============ ============
5.4 um              0.50%        0.52%        0.09%        -75.5
2.7 um              0.28%        0.32%        0.04%        -74.6
=================== ============ ============ ============ ============

At 5.4 um the drop sat on the limit with no room for the block grid's own share of error, so the
M5 pitch is now 2.7 um. The M6 straps stay at 5.4 um, because the M5 rails between them carry
little current. Placement timing did not change. The straps take about 9% of the M5 tracks,
against about 4.5% before, and routing has not been tried yet.

Not checked: signoff's own drop analysis, which needs the routed tile and the virus activity.
