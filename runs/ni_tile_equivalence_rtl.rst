ni_tile equivalence against the SystemVerilog RTL
=================================================

The landing proof (``make tile-equivalence``) compares the placed tile with synthesis's words
file, which is synthesis's own reading of the RTL. A fault in that reading would go through both
sides unseen. We first tried to give the equivalence tool the SystemVerilog sources as its
reference. It reads netlists only and refused every form of the sources at parsing, so its
reference stays the words file. The commands and messages are listed under Traps in the Tools
README.

``make tile-equivalence-rtl`` adds a second proof that shares no front end with synthesis.
Yosys reads the RTL with ``read_slang`` (``rtl/ni_pkg.sv`` first, then the tile's modules) and
the placed netlist ``build/ni_tile/place/ni_tile.v`` with the cell functions of the kit's SS
Liberty files. The tap cells are deleted, ``scan_en`` is tied to 0 and ``scan_out`` is taken off
both sides. The clock gate is an empty box on both sides (``ni_clock_gate`` in the RTL and
``ICGx1_ASAP7_75t_R`` in the netlist), and ``scripts/gated_clocks_to_enables.py`` moves each flop
behind a gate onto ``clk`` with the gate's enable. The two designs then go into one miter, which
ABC's ``dprove`` must close with the line ``Networks are equivalent.``

Runs
----

All runs took the placed netlist of the same layout (``build/ni_tile/place/ni_tile.v``, sha256
``dd4227b8...``) and the RTL as of its last change, commit ba4239e. Each ran on one thread.

=================  ===========================================  ==========================  ==========
run                netlist                                      answer                      wall time
=================  ===========================================  ==========================  ==========
eq_rtl_1           placed tile                                  equivalent                  4 min 22 s
eq_rtl_bad_cell    ``_24857_`` changed from AND2x2 to OR2x2     not equivalent, frame 5     56 s
eq_rtl_bad_gate    ICG of depacketizer entry 0 on entry 1's     undecided                   20 min 45 s
                   enable
eq_rtl_2           placed tile, ABC in the run folder           equivalent                  5 min 32 s
words_1            placed tile, words reference (landing job)   equivalent                  1 min 53 s
=================  ===========================================  ==========================  ==========

In eq_rtl_1 each side held 6,217 flops after reading, and 4,896 of them sat behind the 64 clock
gates. The miter had 12,434 latches and 146,478 AND nodes. The proof spent 67 s on fraiging and
140 s on induction::

    Latch-corr (I= 19):   Latches = 17222. Nodes = 139207. Time =     4.44 sec
    Fraiging:             Latches = 17222. Nodes = 108632. Time =    67.43 sec
    K-step (K= 1,I= 11):  Latches =     0. Nodes =      0. Time =   139.60 sec
    Networks are equivalent.  Time =   212.88 sec

The changed AND gate drives the D input of ``u_thread_counters.load_count[0][0]``. Its run ended
with ``Output 0 of miter ... was asserted in frame 5`` and ``Networks are not equivalent.``, and
make failed. The words job (words_1) passed on the same netlist, in the same build, with one
thread.

eq_rtl_bad_gate failed too, but only because the proof gave up. BMC found nothing in 4 frames,
induction left 11,793 latches unproved, and interpolation ended undecided. A separate BMC of the
reduced miter (``bmc3 -F 40 -T 800``) found no difference in 9 frames and ran out of time on the
tenth. So the check does not let such a netlist pass, but it was never seen to name the fault.
ABC wrote that reduced miter (``sm01.aig``) into the folder it ran in, which was the checkout's
root, and eq_rtl_2 is the first run with ABC started in the run's own folder. eq_rtl_2 ran
beside that BMC, which may explain its extra minute.

What it leaves out
------------------

* The latch of the clock gate is never compared with the kit's cell. Both are taken as an enable
  (``enable`` or ``test_enable``) of the flops behind them.
* Both sides power up with every register at 0 (the netlist's flops at 1, because they hold the
  complement). The proof covers every input sequence from that one start, resets included, and
  not every power-up.
* The RTL's x values (3,044 mux inputs) are free inputs. This is stricter than the RTL and may
  fail on a don't-care that synthesis used.
* Scan is held off, so the chains are not checked here. Timing, glitches on gated clocks and the
  routed netlist are not checked either.
* The target is not part of ``ci-tile`` and adds 4.5 to 5.5 minutes where it runs.
