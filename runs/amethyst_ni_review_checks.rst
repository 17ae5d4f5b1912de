amethyst_ni review checks: idle flit and payload registers after reset
======================================================================

The power review (design review, Power review) left three findings without a check: the idle
value of the tile's ``inj_flit`` (PR-1) and the payload registers that must leave reset known
(PR-3, PR-5, PR-8). We wrote both checks from the interface and the specification, and took only
the hierarchical names of the registers from the RTL. They run in four-state simulation with no
register initialized, as ``make xcheck`` does, and sit outside sign-off and CI. The run below
(``review_checks_1``) is of commit 3f244b4, whose RTL is that of 723ad28, with the simulator's
seed 1.

What the checks read
--------------------

``make review-idle-flit`` runs the tile alone with ``cfg_tile`` 3 and NODE 0x15. It resets the
tile for the minimum 16 cycles and stays idle. It then changes NODE and the tile number twice,
sends loads and stores to threads whose ready bit is high, with the credits returned a few cycles
late, and changes the configuration once more while idle. A second reset is asserted six cycles
into a burst of requests, and it ends with idle cycles, one more change and traffic. In every
cycle with ``inj_valid`` low after a reset, ``inj_flit`` must equal the last flit sent (0 after a
reset) with ``src_tile`` and ``src_node`` of the configuration that the last rising edge sampled.
The tile captures every input in a flop at its edge, so the source fields follow a change one
cycle later.

``make review-tile-payload`` and ``make review-top-payload`` reset the tile and the whole block
from unknown state for the minimum 16 cycles. The valid inputs stay low and the payload inputs
(core requests, ejection flits) take new random values in every cycle. The registers are read in
cycle 1, after the first edge of normal operation. A check fails on any unknown bit of these
registers and lists each one:

=======  ==============================================================================
level    registers read, failing when unknown
=======  ==============================================================================
tile     request input payload, depacketizer link register and head fields, packetizer
         link register and ``inj_flit``, ``core_rsp_data``, ``append_tid``,
         ``append_tag``, the owner thread and opcode, load word and load result of every
         entry, every ``next_tag`` and every list tail (182 registers)
top      corner buffer entries, response and request class buffer entries, arrival
         registers, link register output and spare, and the 182 registers of each of the
         eight tiles (1,530 registers)
=======  ==============================================================================

Registers for which the documents give no value after reset are reported but never fail a
check. These are the bits of ``mesh_inj<p>_flit`` (``mesh_flit``), which the interface leaves
unspecified, and the registers that it says are written before they are read: the tile's queue
entries, sync slot and hold register fields, and ``acquire_result``.

Results
-------

=========================  =======  ==========================================================
check                      result   figures
=========================  =======  ==========================================================
``review-idle-flit``       pass     166 idle cycles, 29 flits, 2 resets, 4 configuration
                                    changes
``review-tile-payload``    fail     32 of 182 registers unknown, 8 of 40 unspecified ones
                                    unknown
``review-top-payload``     fail     256 of 1,530 registers unknown, 64 of 322 unspecified
                                    ones unknown
=========================  =======  ==========================================================

Both payload checks fail on the same register, ``next_tag`` of the tracking table, in all 32
entries of every tile::

    review ni_tile payload: unknown in cycle 1, ni_tile.u_tracking_table.next_tag[0] = 5'bxxxxx
    ...
    review amethyst_ni payload: unknown in cycle 1, u_tile7.u_tracking_table.next_tag[31] = 5'bxxxxx
    ERROR: .../amethyst_ni_payload_x_tb.sv:214: review amethyst_ni payload: FAIL, 256 of 1530 payload registers unknown after a 16-cycle reset

PR-8 expected the ``next_tag`` fields to load in reset, behind the gates of PW-11, and made
``append_tag`` known so that they would load a known value. PR-7 then kept ``next_tag`` on its
plain enable (``link_here``), and that enable has no reset term, so the fields stay unknown until
an entry is first linked. ``append_tid``, ``append_tag`` and every list tail now leave reset
known. PR-8 traced every reader of ``next_tag`` as qualified by ``has_next``, which is reset, so
we expect no functional effect. We left the RTL and the check as they are. Either ``next_tag``
loads in reset as well, or the plan and the specification's Idle registers say that it has no
value after reset. A reset term on that enable would also have to meet the reset's timing margin
that PR-9 describes.

Every other register that fails a check when unknown is known in cycle 1. In both levels all unspecified
registers are known except ``acquire_result`` (8 per tile), and ``mesh_flit`` is known on both
ports, although the interface does not promise it. Seeds 2, 3 and 4 of the idle flit check also
passed (151 to 154 idle cycles, 26 to 31 flits). They were run by hand and are not part of the
target.

Broken copies
-------------

``make review-checks-bad`` copies the RTL into ``build/review-checks``, removes one term with
``sed`` and runs the check on the copy. The target passes only when the check fails with the
bench's FAIL line and names the broken register, because the real RTL already fails the payload
checks on ``next_tag``.

=========================  ================================================  ============================
check                      term removed                                      result on the copy
=========================  ================================================  ============================
``review-idle-flit``       reset of the packetizer's ``link_flit``           fails, 35 of 166 idle cycles
``review-tile-payload``    ``!rst_n`` of the load words' gate enable         fails, 96 of 182 unknown
                                                                             (adds every ``load_word``
                                                                             and ``load_result``)
``review-top-payload``     ``!reset_n`` of the link register's output gate   fails, 808 of 1,530 unknown
=========================  ================================================  ============================

In the top's copy the unknown output register passes its value into every tile on ``ej_flit``
during reset, and the tiles' link registers, head fields and load words are unknown after it as
well. This is the case that PR-3 described.

Not covered
-----------

* The idle flit is checked on the tile alone, with the configuration driven at its pins. A NODE
  write through the AXI4-Lite port of the top was not simulated. No acquire or release flits are
  sent, and ``scan_en`` stays low, so the scan shift and capture cases of the review are not run.
* The payload registers are read once, after the first reset from power-up. Their values after a
  later reset are checked only for ``inj_flit``. During the reset the payload inputs are known,
  so a partner that drives unknown values in reset is not modelled.
* The sync handler's stage register and response queue entries, the lock table's entries and
  the configuration registers are not read. The netlists are not simulated.
* The checks are not part of ``make signoff`` or CI, so a later RTL change is caught only when
  someone runs ``make review-checks``.
