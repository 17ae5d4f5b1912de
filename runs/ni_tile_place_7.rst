ni_tile placement: no reset on the response data register
=========================================================

The sixth placement missed by 53.5 ps on 99 endpoints, 64 of them from ``rst_n`` to
``core_rsp_data``: synthesis folded the reset into the selects of the 32-way load-data
multiplexer. A trial copy without reset on all four response fields met with +1.2 ps. In the
RTL only ``core_rsp_data`` lost its reset, because it is qualified by ``core_rsp_valid`` and the
interface asks for 0 on non-load responses, which the register still gives; ``core_rsp_tid``,
``core_rsp_op`` and ``core_rsp_status`` keep theirs, so no control output of the tile is unknown
after reset.

===================  ============  ============  ============  ==============
run                  synth cells   WNS SS (ps)   TNS SS (ps)   failing ends
===================  ============  ============  ============  ==============
tile_place_6         16,536        -53.5         -3,320.9      99
tile_place_7         16,459        +14.0         0.0           0
===================  ============  ============  ============  ==============

The worst path is now the tracking table's thread field into the response data register
(``u_tracking_table.thread[21]`` to ``u_response.core_rsp_data``), through the load pick. The
tile bench passed all twelve runs on the changed RTL (``signoff run signoff/ni_tile.toml --only
design,bench``). Figures come from the flow's detailed-placement report of ``make ci-tile`` with
four threads.

Not checked: hold, clocks after the tree, routing.
