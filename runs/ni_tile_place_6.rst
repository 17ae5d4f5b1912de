ni_tile placement: reset pin beside the clock
=============================================

The reset reaches every one of the 6,217 flops, like the clock, but its pin sat near the west end
of the north edge, after the configuration pins. The worst paths of the fourth placement all
started there, so the pin moved to the middle of the north edge, next to ``clk``. Nothing else
changed.

=================== ============ ============= ====================================
Run                 WNS (ps)     TNS (ps)      Worst path
=================== ============ ============= ====================================
reset pin west      -74.6        -5,039.2      ``rst_n`` to ``core_rsp_data[0]``
reset pin middle    -53.5        -3,320.9      ``rst_n`` to ``core_rsp_data[10]``
=================== ============ ============= ====================================

The worst path between registers is now -42.0 ps, from the tracking table to ``is_head[13]``,
and 99 endpoints still fail: 64 bits of ``core_rsp_data``, 32 of ``is_head``, two of
``core_rsp_status`` and one ``list_busy``. The placement misses the -47 ps that we allow by
6.5 ps, and the remedy is the pair of RTL changes in the records of the third and fourth
placements.

Not checked: clocks were ideal and nothing was routed.
