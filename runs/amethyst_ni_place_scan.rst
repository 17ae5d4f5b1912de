amethyst_ni placement: scan paths in the layout flow
====================================================

The first placements of the top ran the real top RTL (22,443 cells, 9,844 flops) against a
74 x 74 um stand-in of the tile with hand-written timing. The layout flow times the functional
clock with ``scan_en`` free, so that shift paths get a buffer tree and hold repair. Every miss in
these runs was a scan path timed at 943 ps.

Cause
-----

``scan_en`` had the 472 ps default input budget, and its fan-out of some 9,800 SE pins and eight
tiles took the rest of the cycle::

    u_tile4/scan_en (ni_tile)             832.84  966.70 -133.86 (VIOLATED)
    u_tile7/scan_en (ni_tile)             814.41  929.63 -115.21 (VIOLATED)

Once the chains were stitched after global placement, the links between the corner and the far
tiles failed in the same way, because a chain crosses up to 450 um of the south leg::

    scan_out[9] (output)                  443.00  827.09 -384.09 (VIOLATED)
    u_tile4/scan_in[2] (ni_tile)          732.05 1055.87 -323.83 (VIOLATED)
    g_link[2].u_link_register.spare_flit[83]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  854.91  908.31  -53.40 (VIOLATED)

Sign-off sees the same paths in ``func`` and ``capture``: case analysis on ``scan_en`` does not
stop the timer from checking SI pins and the tiles' scan inputs.

Fix
---

Scan data moves only while ``scan_en`` is high. Outside shift the constraints cut setup (not hold)
from ``scan_in``, to the tiles' scan inputs and to ``scan_out``, each with its reason. In the layout
mode ``scan_en`` starts at the clock edge. Each chain segment now starts at the end nearer its
``scan_in`` pin and ends nearer its tile, where the lockup latch sits.

=========================================  ============  ============
run                                        WNS (ps)      TNS (ps)
=========================================  ============  ============
scan_en at 472 ps, chains unstitched       -133.9        -538
chains stitched, scan paths timed          -384.1        -3,499
setup cut outside shift                    -53.4         -106
segment direction, scan_in cut             +33.7         0
=========================================  ============  ============

Unchecked: these runs used the stand-in tile, so their slack says nothing about the tile's real
pins. Shift timing at 10 ns and hold on the chains wait for the clock tree.
