amethyst_ni: payload registers on their valids (power_rtl_1, power_rtl_2)
=========================================================================

Record ``power_breakdown_1`` showed where release 1.0's power goes. In every tile the request
input register loaded the bench's random idle values every cycle, and its fields reached the
hold registers, the sync slots and the injection queue's D pins. The depacketizer did the same
with idle ejection flits, and its head register fed them to all 32 tracking entries' load words.
About 360 flops per tile held their value on a plain enable and took the clock every cycle. At the
virus, free-running flops drew 1.96 mW of a tile's 5.92 mW and the D pins of stopped gated flops
another 0.86 mW.

The changes are the rows PW-1 to PW-12 of "Amethyst-NI design review", Power review, as the two
readings there left them (findings PR-1 to PR-9). Payload registers now load only with their
valid, most of them through the design's own clock gate, and gate enables that were on without a
write were narrowed. The specification lists what each one holds while idle (Power, Idle
registers).

Trials
------

Both trials ran in a scratch clone with release 1.0's flow settings, so that only the RTL
differs: ``make tile-eco`` and then ``signoff run signoff/ni_tile.toml --only power,slack``,
and at the top ``make top-eco`` with ``--only power,slack``. Trial 1 had PW-1 and PW-2 on gates,
PW-3 and PW-4 on plain enables and PW-5 to PW-9 as first planned. Trial 2 is the reviewed plan.
The per-change split inside each trial was not measured.

=========================  ===========  ===========  ===========
tile at sign-off           release 1.0  trial 1      trial 2
=========================  ===========  ===========  ===========
power at the virus (mW)    6.35         3.42         3.04
clock (mW)                 1.09         1.00         1.00
sequential (mW)            3.31         1.74         1.41
combinational (mW)         1.95         0.67         0.63
setup SS (ps)              +21.1        +19.4        +21.0
hold FF (ps)               +10.1        +10.9        +10.9
=========================  ===========  ===========  ===========

At the top, trial 2 drew 15.9 mW in its own cells against 17.8 mW, with setup +21.9 ps. Its
hold in shift mode at FF read -1.8 ps on a core input (``core4_req_op[0]`` into tile 4),
because the layout flow repaired core inputs behind the functional driver and shift takes the
tester's faster one. The layout flow now takes the faster driver for the minimum side. The top's
mutant draw gave 28 of 30 and 18 of 20, the tile's 29 of 30 and 19 of 20, and coverage stayed at
100% of lines and branches in the tile and 100% and 99.4% at the top.

Two faults showed up after the trials. Sign-off's RTL reading took the tracking table's owner
fields and list tails, written as arrays on per-entry gated clocks, for a memory with many clocks
and stopped. They are now registers of their own generate blocks. The shift hold above is the
other.

Survivors
---------

The RTL changes moved the mutant draw, and these survived in trial 2:

- tile 15, the reset term of a list tail's gate enable stuck at 0. The tail is only read behind
  ``list_busy``, which resets, so no output differs from a start of zeros.
- tile 95, ``head_free`` stuck at 1 in ``answered_now``. It differs only when a response for
  the tag of a stalled acquire result arrives, which takes a duplicate response.
- top 12, one bit of ``acquire_pending`` stuck at 1 in ``acquire_take``. With no acquire
  pending the pick is empty and nothing is cleared, so we found no input that shows it.
- top 19, the 32nd outstanding store of a thread, as in release 1.0.
- top 90 and 109, the reset of a thread's store count lost or set to ones in one tile. No run
  of the top bench resets that tile while the thread has stores outstanding and then releases,
  as far as we traced the bench.

The benches are locked for this work, so no test was added for them, and each stays a listed
miss.
