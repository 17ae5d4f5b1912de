amethyst_ni: power by class at release 1.0 (power_breakdown_1)
===============================================================

Release 1.0 (commit 41da687) draws 65.25 mW in the flat virus and 57.01 mW in the ``latency``
workload, and the specification's targets use sign-off's 68.6 mW (17.8 mW of the top's own cells
and 8 x 6.35 mW of the tile). We split these figures by level and by class of cell, so that the
next power work starts from the largest parts. Nothing in the design was changed.

Run
---

The run of record, ``power_breakdown_1``, is ``make power-breakdown`` (``flow/power.mk``) at
commit c3c27a4 on the files of the clean release run, with its results in
``build/power-breakdown/release_1.0``::

    R=/var/cache/amethyst-release-build
    make power-breakdown POWER_DIR=build/power-breakdown/release_1.0 \
        POWER_TILE_NETLIST=$R/ni_tile/final/ni_tile.v POWER_TOP_NETLIST=$R/amethyst_ni/final/amethyst_ni.v \
        POWER_TILE_SPEF=$R/ni_tile/orfs/results/asap7/ni_tile/base/6_final.spef \
        POWER_TOP_SPEF=$R/amethyst_ni/results/asap7/amethyst_ni/base/6_final.spef \
        POWER_SAIF_DIR=$R/workloads POWER_SIGNOFF_DIR=$R/signoff \
        POWER_TILE_ECO_LOG=$R/ni_tile/eco.log POWER_TOP_ECO_LOG=$R/amethyst_ni/eco.log

For each workload, ``scripts/power_breakdown.tcl`` loads the flat block at the typical corner
with the procedures of the flat timing script, exactly as the workload power does, sets the
activity of the release run's SAIF on every pin and writes the power of every leaf instance. It
then sets every pin of each flop and latch except ``CLK`` to zero toggles, keeping its duty to
two decimals, and computes those instances again. That second figure is a flop's clock part, and
the difference to the first is its data part. The two sessions ran side by side with two threads
each and took 13 minutes. ``scripts/power_breakdown.py`` then classifies every instance from the
two netlists and the Liberty and writes ``breakdown.tsv`` and one text table per workload and
level. The classes add up to the flat totals (virus 47.354 + 17.896 = 65.250 mW, ``latency``
40.531 + 16.474 = 57.005 mW), and the sign-off view gives 17.815 + 8 x 6.353 = 68.64 mW, which is
the specification's 68.6 mW.

The clock tree is traced from ``clk`` through buffers, inverters and clock gates, so it also
holds the divider's gate and the top's ``tile_clock`` buffers. The trace reached no pin other
than the clock pins of flops, latches and gates, and it reached every flop. Flops behind a gate
are gated, the rest free-running. Hold buffers are the cells named ``hold<N>`` (the top's hook
names its own ``core_hold_<N>``, and release 1.0 has none). Repair buffers are the buffers and
inverters that the resizer names (``rebuffer``, ``input``, ``output``, ``load_slew``, ``remap``).
Every other cell, including the synthesized inverters and the scan port buffers, is
combinational. Leakage is one row for every instance, and every other row is internal and
switching power, where a net's switching power counts with its driver.

The script was seen to fail on a SAIF cut off in mid-line and on a netlist with an unknown cell::

    power_breakdown: FAIL, unreadable line in build/power-breakdown/bad_saif/virus.saif: (clknet_leaf_4__0
    power_breakdown: FAIL, ni_tile: u_depacketizer.g_entry[0].u_entry_gate.u_icg is a ICGx9_ASAP7_75t_R,
    which is neither in the Liberty nor a hardened level

Power by class
--------------

Figures are in mW. The tile columns of the flat runs hold all eight copies and one tile's mean,
and sign-off's tile column is its one tile.

====================  ==============  =====  ========  ================  =====  ========  ==============  =====
class                 virus, 8 tiles  %      per tile  latency, 8 tiles  %      per tile  sign-off, tile  %    
====================  ==============  =====  ========  ================  =====  ========  ==============  =====
clock buffers         8.768           18.5   1.096     8.499             21.0   1.062     1.063           16.7 
clock gates           0.196           0.4    0.025     0.185             0.5    0.023     0.024           0.4  
free flops            15.664          33.1   1.958     15.101            37.3   1.888     2.017           31.8 
gated flops, clock    0.334           0.7    0.042     0.003             0.0    0.000     -               -    
gated flops, data     6.883           14.5   0.860     4.492             11.1   0.562     -               -    
gated flops, unsplit  -               -      -         -                 -      -         1.292           20.3 
latches               0.000           0.0    0.000     0.000             0.0    0.000     0.000           0.0  
combinational         11.306          23.9   1.413     8.922             22.0   1.115     1.456           22.9 
hold buffers          1.412           3.0    0.177     1.172             2.9    0.146     0.196           3.1  
repair buffers        2.704           5.7    0.338     2.067             5.1    0.258     0.292           4.6  
leakage               0.087           0.2    0.011     0.089             0.2    0.011     0.011           0.2  
total                 47.354          100.0  5.919     40.531            100.0  5.066     6.353           100.0
====================  ==============  =====  ========  ================  =====  ========  ==============  =====

The top's own cells:

====================  ======  =====  =======  =====  ========  =====
class                 virus   %      latency  %      sign-off  %    
====================  ======  =====  =======  =====  ========  =====
clock buffers         3.135   17.5   3.159    19.2   3.100     17.4 
clock gates           0.071   0.4    0.061    0.4    0.071     0.4  
free flops            1.828   10.2   1.541    9.3    1.803     10.1 
gated flops, clock    1.489   8.3    1.471    8.9    -         -    
gated flops, data     1.892   10.6   1.943    11.8   -         -    
gated flops, unsplit  -       -      -        -      3.364     18.9 
latches               0.017   0.1    0.016    0.1    0.017     0.1  
combinational         2.673   14.9   2.209    13.4   2.566     14.4 
hold buffers          1.108   6.2    1.125    6.8    1.090     6.1  
repair buffers        5.675   31.7   4.940    30.0   5.797     32.5 
leakage               0.009   0.1    0.009    0.1    0.009     0.1  
total                 17.896  100.0  16.474   100.0  17.815    100.0
====================  ======  =====  =======  =====  ========  =====

Clock-gate groups
-----------------

"clock" is the share of cycles in which the group's gated clock runs (the ``GCLK`` toggle
density over twice the 943 ps clock rate, mean over the group's gates), and "D" the mean toggles
per cycle of the group's flops' ``D`` pins. Power is the gates' and the flops' own, per tile in
the tile table.

========================================  =====  =====  ===========  =====  =====  =============  =====  =====  ==============  =====  =====
group                                     gates  flops  virus clock  D      mW     latency clock  D      mW     sign-off clock  D      mW   
========================================  =====  =====  ===========  =====  =====  =============  =====  =====  ==============  =====  =====
u_depacketizer.g_entry[\*].u_entry_gate   8      592    0.000        0.175  0.058  0.000          0.000  0.003  0.000           0.500  0.159
u_packetizer.g_entry[\*].u_entry_gate     8      720    0.031        0.449  0.220  0.000          0.445  0.177  0.032           0.436  0.197
u_request_port.g_thread[\*].u_hold_gate   8      976    0.000        0.501  0.264  0.000          0.500  0.264  0.000           0.500  0.262
u_request_port.g_thread[\*].u_slot_gate   8      496    0.000        0.477  0.131  0.000          0.475  0.131  0.000           0.468  0.127
u_tracking_table.g_entry[\*].u_data_gate  32     2112   0.006        0.189  0.255  0.000          0.000  0.012  0.000           0.500  0.572
free-running flops                        0      1321   1.000        0.105  1.959  1.000          0.073  1.889  1.000           0.119  2.018
========================================  =====  =====  ===========  =====  =====  =============  =====  =====  ==============  =====  =====

====================================================================  =====  =====  ===========  =====  =====  =============  =====  =====  ==============  =====  =====
group                                                                 gates  flops  virus clock  D      mW     latency clock  D      mW     sign-off clock  D      mW   
====================================================================  =====  =====  ===========  =====  =====  =============  =====  =====  ==============  =====  =====
g_ejection[\*].u_ejection.u_response_buffer.g_entry[\*].u_clock_gate  12     924    0.167        0.636  0.644  0.167          0.501  0.547  0.169           0.629  0.639
g_injection[\*].u_buffer.g_entry[\*].u_clock_gate                     32     3200   0.174        0.121  0.994  0.251          0.329  1.945  0.177           0.122  1.006
g_link[\*].u_link_register.u_output_clock_gate                        8      592    0.223        0.642  0.609  0.004          0.500  0.165  0.223           0.634  0.595
g_link[\*].u_link_register.u_spare_clock_gate                         8      592    0.223        0.642  0.531  0.004          0.500  0.167  0.223           0.634  0.523
u_clock_divider.u_cfg_clock_gate                                      1      226    0.502        0.000  0.151  0.502          0.000  0.151  0.501           0.000  0.150
u_sync_handler.g_lock[\*].u_clock_gate                                32     416    0.000        0.000  0.012  0.001          0.055  0.024  0.003           0.000  0.014
u_sync_handler.g_request[\*].u_buffer.g_entry[\*].u_clock_gate        12     804    0.167        0.551  0.513  0.167          0.501  0.478  0.169           0.546  0.509
free-running flops                                                    0      952    1.000        0.253  1.828  1.000          0.119  1.541  0.999           0.250  1.803
====================================================================  =====  =====  ===========  =====  =====  =============  =====  =====  ==============  =====  =====

Largest registers
-----------------

These are the 15 largest free-running and gated registers of each level in the virus, by their
RTL names, with the flops' power per tile. The lists for ``latency`` and sign-off's activity are
in the text tables of the run folder.

=============================  =====  =====  =====
free-running register          flops  D      mW   
=============================  =====  =====  =====
u_tracking_table.next_tag      160    0.000  0.205
u_request_port.input_data      64     0.501  0.137
u_packetizer.link_flit         90     0.134  0.131
u_tracking_table.thread        96     0.005  0.125
u_request_port.input_addr      48     0.501  0.119
u_depacketizer.link_response   74     0.175  0.119
u_response.core_rsp_data       64     0.195  0.107
u_depacketizer.head_payload    64     0.195  0.103
u_tracking_table.op            64     0.001  0.082
u_thread_counters.load_count   48     0.016  0.062
u_thread_counters.store_count  48     0.002  0.062
u_packetizer.node_map          48     0.000  0.062
u_tracking_table.list_tail     40     0.010  0.049
u_tracking_table.data_valid    32     0.012  0.043
u_tracking_table.valid         32     0.014  0.042
=============================  =====  =====  =====

============================================  =====  =====  =====
gated register                                flops  D      mW   
============================================  =====  =====  =====
u_tracking_table.g_entry[\*].load_word        2048   0.195  0.242
u_packetizer.g_entry[\*].stored               720    0.449  0.216
u_request_port.g_thread[\*].held_data         512    0.501  0.137
u_request_port.g_thread[\*].slot_address      384    0.501  0.104
u_request_port.g_thread[\*].held_address      384    0.501  0.103
u_depacketizer.g_entry[\*].stored             592    0.175  0.055
u_request_port.g_thread[\*].slot_enables      64     0.501  0.017
u_request_port.g_thread[\*].held_enables      64     0.501  0.017
u_request_port.g_thread[\*].slot_destination  48     0.251  0.007
u_request_port.g_thread[\*].held_op           16     0.500  0.005
u_tracking_table.g_entry[\*].load_result      64     0.000  0.001
============================================  =====  =====  =====

=====================================================  =====  =====  =====
free-running register                                  flops  D      mW   
=====================================================  =====  =====  =====
g_ejection[\*].u_ejection.arrival_flit                 184    0.568  0.537
g_port[\*].u_injection.mesh_flit                       256    0.332  0.496
u_sync_handler.g_queue[\*].entry                       132    0.000  0.171
g_injection[\*].u_buffer.count                         24     0.465  0.058
g_injection[\*].u_buffer.read_slot                     32     0.125  0.055
u_sync_handler.stage_lock                              32     0.052  0.050
g_link[\*].u_link_register.credits                     32     0.098  0.048
g_injection[\*].u_buffer.write_slot                    32     0.125  0.046
u_sync_handler.stage                                   22     0.227  0.042
g_port[\*].u_injection.turn_mask                       16     0.335  0.031
g_port[\*].u_injection.tail_tile                       16     0.223  0.026
g_injection[\*].u_buffer.link_credit                   8      0.446  0.021
g_ejection[\*].u_ejection.u_response_buffer.read_slot  12     0.000  0.019
g_link[\*].u_link_register.link_valid                  8      0.446  0.019
g_link[\*].u_link_register.credit_return               8      0.446  0.018
=====================================================  =====  =====  =====

============================================================  =====  =====  =====
gated register                                                flops  D      mW   
============================================================  =====  =====  =====
g_injection[\*].u_buffer.g_entry[\*].request                  3200   0.121  0.968
g_ejection[\*].u_ejection.u_response_buffer.g_entry[\*].data  924    0.636  0.637
g_link[\*].u_link_register.output_response                    592    0.642  0.601
g_link[\*].u_link_register.spare_response                     592    0.642  0.522
u_sync_handler.g_request[\*].u_buffer.g_entry[\*].data        804    0.551  0.506
u_config.lock_base                                            40     0.000  0.026
u_config.write_data                                           32     0.000  0.021
u_config.axi_rdata                                            32     0.000  0.021
u_config.node_map_high                                        24     0.000  0.016
u_config.node_map_low                                         24     0.000  0.016
u_config.lock_errors                                          16     0.000  0.010
u_config.tile_errors                                          16     0.000  0.010
u_config.write_word                                           10     0.000  0.007
u_config.port_map                                             8      0.000  0.005
u_config.cfg_node                                             6      0.000  0.004
============================================================  =====  =====  =====

Hold buffers
------------

The hold buffers are counted by the path that their chain of hold cells sits on, in this order: a
chain that ends at a flop's ``SI`` pin or a lockup latch is a scan link, one whose fan-in reaches
an input port is a core input (at the top any input port), one that reaches a tile pin is a link,
one from registers to registers is register to register, and the rest is other. The ECO stage
names its buffers ``hold<N>`` as the flow does. The resizer numbers on from the highest name, so
the ECO's are the highest numbers, as many as its log says it inserted, and the script fails
unless those numbers run without a gap.

==========  =====  =========  ==========  ====  ====================  =====
level       total  scan link  core input  link  register to register  other
==========  =====  =========  ==========  ====  ====================  =====
tile        3,633  3,033      596         0     3                     1
tile, ECO   892    881        7           0     3                     1
top         9,553  7,260      1,684       372   198                   39
top, ECO    2,813  2,222      481         107   3                     0
==========  =====  =========  ==========  ====  ====================  =====

What the tables show
--------------------

The free-running flops are the largest class in the tile, 1.96 mW a tile in the virus, and most
of it is clock pin power, because their ``D`` pins toggle in only 0.105 of the cycles. Several
of them do not change in either workload: the tracking table's ``next_tag``, ``thread``, ``op``,
``list_tail``, ``valid`` and ``data_valid``, the thread counters and the packetizer's
``node_map`` come to 0.73 mW a tile, 5.9 mW in the block. Gating them per entry or per thread, as
``load_word`` is gated, would save most of their clock pin power.

The request input register (``input_data`` and ``input_addr``, 0.26 mW a tile) loads every cycle,
and its ``D`` pins toggle at 0.5 a cycle in ``latency`` too. There a core port holds a valid
request in only 2 or 3 of the window's 640 cycles (the two ports that we looked at in the SAIF),
but the bench changes the request data in about every other cycle. The register passes those toggles on to the
write data of the eight threads' hold and slot registers. Their clocks are off (the tile's gated
clocks run in at most 0.031 of the cycles), but the gated registers' data part, the internal power
of ``D`` pins that toggle behind a stopped clock, is still 0.86 mW a tile in the virus and
0.56 mW in ``latency``. ``load_word`` likewise takes the ejected payload at 0.195 toggles a cycle.
Loading the input register only with ``core_req_valid``, and holding the shared write data still
when no entry is written, are the largest gains that we see: the data part alone costs the block
6.9 mW in the virus.

The clock buffers take 1.10 mW a tile (18.5%) and 3.1 mW at the top. Every one of the tile's 469
clock buffers is a ``BUFx12``, and its 384 leaf buffers, about 16 sinks each, draw 0.90 mW of
the 1.10 mW (summed from the run's ``flat_virus/instances.tsv``). Smaller leaf buffers are the
next thing to try, with skew checked again.

At the top, the repair buffers are the largest class, 5.7 mW or 32% of the top's own power. In
the same sum, ``rebuffer`` cells draw 3.5 mW, ``input`` buffers 1.1 mW and ``output`` buffers
0.8 mW. Which nets they sit on was not analysed.

The hold buffers draw 1.4 mW over the eight tiles and 1.1 mW at the top, 3.9% of the virus. Of
them, 83% of the tile's and 76% of the top's sit on scan links, where they switch with the flop
outputs in functional mode as well.

The specification's 68.6 mW is above the flat virus because sign-off's tile figure comes from the
tile bench's own virus. There the tile draws 6.35 mW against 5.92 mW in the flat virus, and the
difference lies in the gated registers, whose ``D`` pins toggle at 0.5 a cycle in
``load_word`` and the ejection entries against 0.195 and 0.175 in the flat virus. The top's own
cells agree within 0.5% (17.815 against 17.896 mW).

Not computed
------------

* Sign-off's view does not split the gated flops into clock and data, because that would need
  another power run on sign-off's database. Its gated flops stand in one row.
* The clock part keeps each data pin's duty only to two decimals, because one call per pin did not
  finish in half an hour. The data part also holds the flops' output switching.
* The hold buffers are counted, not weighed, by path class, and the ECO's buffers are told apart
  by their numbers, not by a list from the stage.
* Only the virus and ``latency`` were run, at the typical corner. No fix was tried, so the gains
  above are bounded by the figures of each class, not measured.

Release 1.1 against release 1.0 (power_breakdown_2)
---------------------------------------------------

Run ``power_breakdown_2`` is the same target on the files of release run ``release_4``
(commit 9c0d906), with its results in ``build/power-breakdown/release_1.1``. Its ECO stage at
the top repairs hold twice, so the script now takes that stage's hold buffers from the top of the
numbers without asking them to be consecutive. Figures in mW, flat, at TT, 943 ps; the tile
columns hold all eight copies.

====================  ============  ============  ============  ============
class                 virus, tiles  virus, top    latency,      latency, top
                      1.0 / 1.1     1.0 / 1.1     tiles         1.0 / 1.1
                                                  1.0 / 1.1
====================  ============  ============  ============  ============
clock buffers         8.77 / 7.16   3.14 / 2.44   8.50 / 6.83   3.16 / 1.74
clock gates           0.20 / 0.60   0.07 / 0.06   0.19 / 0.66   0.06 / 0.04
free flops            15.66 / 7.54  1.83 / 1.27   15.10 / 7.20  1.54 / 1.01
gated flops, clock    0.33 / 2.50   1.49 / 0.91   0.00 / 1.70   1.47 / 0.17
gated flops, data     6.88 / 5.68   1.89 / 1.68   4.49 / 0.29   1.94 / 0.06
combinational         11.31 / 5.91  2.67 / 2.21   8.92 / 0.04   2.21 / 0.04
hold buffers          1.41 / 0.36   1.11 / 0.92   1.17 / 0.27   1.13 / 0.61
repair buffers        2.70 / 2.45   5.68 / 5.86   2.07 / 0.47   4.94 / 1.16
latches, leakage      0.09 / 0.08   0.03 / 0.02   0.09 / 0.09   0.03 / 0.03
total                 47.35 / 32.28 17.90 / 15.37 40.53 / 17.55 16.47 / 4.85
====================  ============  ============  ============  ============

The block draws 47.65 mW in the virus (65.25 mW in 1.0) and 22.40 mW in ``latency`` (57.01 mW).
Moving about 800 flops of each tile behind gates shows as the tiles' free flops halving and their
gated flops' clock part rising, since the gates open in about a quarter of the cycles at the
virus. Under ``latency`` the data parts and the logic behind them fall to almost nothing, and
what stays is the clock: the tree and the 697 free-running flops per tile, a third of them the
tracking table's ``next_tag``, which still takes the clock to hold its value. The top's repair
buffers on the long link and mesh wires are the largest class of the top's own cells at the
virus, as in 1.0.

Sign-off's view gives the tile 2.91 mW and the top's own cells 15.31 mW, so 38.6 mW for the
block, but the tile's copies draw about 4.0 mW each in the flat virus, because the tile
testbench's virus stores without loading.

Hold buffers by the class of path:

=====  ======  =========  ==========  =====  ===========  =====  ==========
level  total   scan link  core input  link   reg to reg   other  ECO stage
=====  ======  =========  ==========  =====  ===========  =====  ==========
tile   3,633   3,033      596         0      3            1      892
       638     354        274         0      10           0      0
top    9,553   7,260      1,684       372    198          39     2,813
       4,857   1,701      1,416       1,570  51           119    2,032
=====  ======  =========  ==========  =====  ===========  =====  ==========

The first row of each level is release 1.0 and the second release 1.1. The top's link hold
buffers grew, because the corner buffers' entries are now clocked behind gates that open on the
link valid and their clock comes later, and the ECO stage there uses buffers only.
