ni_tile placement: reset into the response multiplexer
=====================================================

The tile RTL with the 32-entry tracking table (16,062 cells and 6,241 flops after synthesis)
placed at 60.2% utilization in a 78.1 x 78.0 um outline, with 18,560 instances after port
buffers and repair. At the slow corner, with 5% derates, 28 ps of setup uncertainty and ideal
clocks, the worst slack is -27.4 ps and the total -748.7 ps over 59 endpoints. This is inside the
-47 ps that we allow at placement. Hold is met by 1.3 ps before any hold repair.

Failing paths
-------------

Fifty-three of the 59 failing endpoints are ``core_rsp_data`` bits, and all of them start at
``rst_n``. Synthesis folded the reset of ``core_rsp_data`` into the select lines of the 32-way
load-data multiplexer, so the reset pays for the select buffers (fan-out 64) and the
multiplexer's depth after arriving at 500 ps::

    500.0  500.0 ^ input external delay
     23.8  527.6 ^ input297/Y (BUFx6f_ASAP7_75t_L)
     32.2  748.3 v rebuffer1757/Y (BUFx6f_ASAP7_75t_L)      (fan-out 21)
     74.7  823.0 v _18570_/Y (OA332x1_ASAP7_75t_L)
     ...
            903.3 ^ u_response.core_rsp_data[34]$_SDFF_PP0_/D   slack -27.4

The worst path between registers runs from ``u_tracking_table.data_valid[0]`` through the
round-robin load pick, the next-tag multiplexer and the head update to
``u_tracking_table.is_head[23]``, 22 cells deep, with a slack of -8.1 ps.

RTL changes to make
-------------------

* ``ni_tile_response``: ``core_rsp_data``, ``core_rsp_tid``, ``core_rsp_op`` and
  ``core_rsp_status`` need no reset, because ``core_rsp_valid`` qualifies them. Without it the
  reset reaches only ``core_rsp_valid`` and the 53 paths above go away.
* ``ni_tile_tracking_table``: the head update waits for the load pick of the same cycle. Setting
  ``is_head`` of the next entry one cycle after the take, from a registered ``take_next``, as the
  list append already does, takes about half of the 22 levels off the path.
* Either change needs a look at the latency of the core response, which the testbench measures.

Not checked
-----------

Clocks were ideal and nothing was routed, so skew, clock-gate insertion delay and wire detours
are still to come. The budgets of the ports are the tile's own (see the constraints), since the
limits have none for the tile yet.
