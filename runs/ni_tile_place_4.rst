ni_tile placement: deeper head update, shorter chains
=====================================================

The tracking table changed between the third and fourth placement (16,536 cells and 6,217 flops
after synthesis, a 78.6 x 78.8 um outline at 60.0% after placement). The worst slack fell from
-27.4 to -75.5 ps and the total from -748.7 to -5,166.4 ps over 102 endpoints, which misses the
-47 ps that we allow at placement.

Failing paths
-------------

The two groups of the third placement are both longer now. ``rst_n`` still reaches
``core_rsp_data`` through the load-data multiplexer (64 endpoints)::

    500.0  500.0 v input external delay
     63.8  594.8 v _17488_/Y (AND2x6_ASAP7_75t_L)
     14.3  802.4 ^ rebuffer1734/Y (INVx8_ASAP7_75t_L)      (fan-out 20)
            959.3 v u_response.core_rsp_data[0]$_SDFF_PP0_/D   slack -75.5

The head update of the load lists (32 ``is_head`` endpoints and four ``list_busy``) now starts at
the thread of an entry and runs 30 cells deep::

    88.4   88.4 v u_tracking_table.thread[30][0]$_DFFE_PP_/QN
           ...
          944.2 ^ u_tracking_table.is_head[1]$_SDFFE_PP0P_/D   slack -58.9

The RTL changes listed in the record of the third placement still apply: no reset on the data
fields of the core response, and a head update one cycle after the take from a registered
next tag.

Repair at placement
-------------------

To see how far the layout can make up for it, the flow's optional timing repair after placement
was run once on this database. It met timing with 30.0 ps to spare, for 0.4% more area, 602
buffers and 5,385 cells moved from RVT to LVT. The stage that we report stays the placement
without it, so that the depth of the RTL shows.

Scan chains
-----------

The chains were cut in halves of a stripe at first, which left 17.6 mm of scan wire with 2.6 to
3.2 um between neighbours. Stitching each stripe as columns about 3 um wide brought that down to
7.8 mm, 1.2 to 1.3 um between neighbours, with the longest link 13.7 um.

Not checked: clocks were ideal and nothing was routed.
