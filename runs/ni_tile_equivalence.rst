ni_tile equivalence: from the RTL reference to the words reference
==================================================================

The placed tile is proved against the design as synthesis read it, with ``scan_en`` held at 0
and the scan outputs removed from both sides. It took four tries to find a job that decides.

====================================== ===================== ==============================
Reference and job                      Verdict               Cause
====================================== ===================== ==============================
RTL, clock gate as written             no answer (2)         the RTL gate is a latch and an AND,
                                                             which pair with no cell
RTL, clock gate as the ICG cell        not equivalent (1)    outputs differ in frame 4 and 6,
                                                             every one inverted
same, paired registers                 not equivalent (1)    equal registers found merged,
                                                             16 gates without a partner
synthesis words file, paired,          equivalent (0)        placed netlist, 11 s
either polarity, ports timed
====================================== ===================== ==============================

ASAP7's flops keep the complement of D in their Liberty models (``next_state : "!D"``), so a
register of the netlist holds the complement of its partner. ``polarity: either`` allows that,
and it needs paired registers and plain controls. With the chains stitched, every flop's output
also reaches the next flop's SI pin, which the reference lacks, and the equivalence checker stopped on it as a
control hazard. The design has one clock and every port has a delay, so ``ports: timed`` hands
that rule to the timer.

The words file is synthesis's own reading of the RTL, written by the same run as the netlist.
The proof therefore covers synthesis and layout, and trusts that reading of the source. The
comparison of the netlist with the RTL itself is sign-off's.
