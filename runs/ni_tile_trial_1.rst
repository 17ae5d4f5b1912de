ni_tile trial: no reset on the response fields
==============================================

To check the first RTL change proposed in the record of the third placement, we placed a copy
of the tile RTL in the build folder in which ``ni_tile_response`` resets only ``core_rsp_valid``.
``core_rsp_tid``, ``core_rsp_op``, ``core_rsp_status`` and ``core_rsp_data`` load as before but
keep their value through the reset. Everything else, the reset pin beside the clock included,
was the sixth placement's.

=================== ============ ============ ============ ==============
Run                 Cells        WNS (ps)     TNS (ps)     Failing ends
=================== ============ ============ ============ ==============
sixth placement     16,536       -53.5        -3,320.9     99
trial               16,427       +1.2         0.0          0
=================== ============ ============ ============ ==============

The reset then no longer runs through the load-data multiplexer, and the head update of the
tracking table, which failed by 42 ps, met as well in this placement. It keeps the least margin
and is the next path to watch. The copy is not part of the repository. The fields are unknown
after reset until the first response in a four-state simulation, which ``core_rsp_valid`` covers.

Not checked: the testbench on the changed RTL, clocks after the tree, routing.
