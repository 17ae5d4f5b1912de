ni_tile placement: scan enable timed at the functional clock
==========================================================

The first placement of the tile RTL (13,908 cells after synthesis, 5,510 flops) missed by
53.8 ps at the slow corner, with 5% derates, 28 ps of setup uncertainty and ideal clocks.
Two groups of paths failed. Most were the SE pins of the scan flops, which the layout flow
timed from ``scan_en`` at the 620 ps scan budget of the functional modes::

    u_tracking_table.g_entry[16].load_word[32]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  812.30  822.80  -10.49 (VIOLATED)
    u_request_port.g_thread[6].held_data[30]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  813.73  822.93   -9.21 (VIOLATED)

The rest ran from ``rst_n`` to ``core_rsp_data``, which is covered in the record of the third
placement.

Cause and fix
-------------

The layout flow leaves ``scan_en`` free so that it gets a buffer tree and the shift paths get
hold repair. A tree to 5,500 SE pins takes about 200 ps, which the 620 ps budget did not leave.
``scan_en`` changes only between shift and capture, several slow cycles ahead of a capture
pulse, so in the layout mode alone it now arrives with the clock edge. The sign-off modes keep
their budgets. The SE misses went away and the worst slack became -44.3 ps.

=========== ========= ========== ==========
Run         Cells     WNS (ps)   TNS (ps)
=========== ========= ========== ==========
before      13,908    -53.8      -3,345.1
after       13,847    -44.3      -1,274.9
=========== ========= ========== ==========

Synthesis reads the constraints too, so the netlist changed slightly with them. Clocks were ideal
and nothing was routed.
