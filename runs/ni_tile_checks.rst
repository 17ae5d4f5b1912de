ni_tile layout checks on bad inputs
===================================

Each check that the tile's CI adds was run once on an input made to break it. All of them failed
as they should, and all of them pass on the placed tile.

=============================== =========================================== ==========================
Check                           Bad input                                   Result
=============================== =========================================== ==========================
placement gate, timing          no output delay on ``cfg_error``            failed: 1 unconstrained endpoint
flow logs, SDC names            ``set_load`` on a port that does not exist  failed: STA-0366 found
placement gate, cells           one cell moved off its row                  failed: DPL-0033
placement gate, supplies        one VDD pin taken off its net               failed: 1 supply pin on no net,
                                                                            PSM-0069 on VDD and VSS
equivalence job                 one AND2 of the placed netlist made an OR2  failed: not equivalent (1)
``scripts/check_layout.tcl``    chain 1 cut at its first flop,              failed with 7 findings
                                ``core_req_valid`` moved to the north edge,
                                ``MAX_ROUTING_LAYER = M7``
=============================== =========================================== ==========================

The layout check printed::

    FAIL MAX_ROUTING_LAYER must be M6 in build/ni_tile/negative/config_m7.mk
    FAIL core_req_valid is not on the west edge in M4
    FAIL chain 1 breaks after 0 flops (0 next links)
    FAIL chain 1 ends at '', not scan_out[1]
    chains: 1560 0 1560 1561 flops, 1560 left out
    FAIL 1560 scan flops on no chain
    FAIL chains differ by more than one flop

The placement gate printed::

    placement: DPL-0033
    supply: 1 supply pins on no net
    grid VDD: PSM-0069
    grid VSS: PSM-0069

An illegal macro could not be made, because the tile has none. The check counts macros and fails
on any, and ``check_placement`` covers a macro's place like any cell's.
