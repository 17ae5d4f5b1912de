ECO 2 in metal only
===================

ECO 2 (specification, ECO 2) wires spare cells of release 1.3's routed tile and top into the two
changed cones, and routes again only the nets whose pins changed. These are the trial runs that
made the stages of ``flow/eco2``, on layouts that ``make`` rebuilt from ``rtl/`` and held to
release_7's checksums (``make release-1.3-layouts`` passed before each), and the checks that the
plan's figures come from. The release run of the same stages is ``release_8``.

The tile's masks
----------------

The tile's stage ran ten times while the way to route the touched nets was settled. Each run was
judged by sign-off's frozen check (``--only frozen``) on a configuration that held M5 to M9 and
V4 to V8.

====  =============================================  ===========================================
runs  routing of the touched nets                    frozen layers above M4
====  =============================================  ===========================================
1, 2  all wires taken up, all nets held to M2-M4     stopped: the spares and their tie nets are
                                                     dont_touch (ODB-0370, ODB-0372)
3     the same, with dont_touch lifted for the edit  three VIA45 gone (``_00099_``, ``_00100_``,
                                                     ``_06007_``): their M5 wires were routed
                                                     again below M4
4     only nets that lost a pin taken up, all held   the same three VIA45 gone: a layer range on
                                                     a net with M5 wires has the router take
                                                     them up
5     only nets without wires held                   eight new VIA45 and two VIA56 on nets that
                                                     had no M5 before
6     held unless they keep wires above M4, and      one new VIA45 on ``_06007_`` at group 13
      ``head_status[0]`` taken from its inverter
7     the same, ``!head_load``'s AND2 in group 18    one new VIA45 on ``_06007_`` at group 18
8, 9  the AND2 in group 19 with M5 and M6 capacity   a VIA56 on the M5 column and a VIA45 at
      cut there, in 9 also the free nets routed      group 19
      first without timing
10    as run 7 (kept)                                one new VIA45 on ``_06007_``
====  =============================================  ===========================================

Runs 3 and 4, 6 and 7, and 8 and 9 are the three attempts that the specification lists (ECO 2,
Masks). The remaining via lands on the M5 wire of ``_06007_``, which runs down x = 55.164 um from
y = 49.932 to 59.196 um right above group 18. Every other net of ``!head_load`` (its two
inverters' outputs and the AND2 ``_17647_``) also has M5 wires, and the 14 um square around the
head registers holds 967 VIA45 and VIA56 of other nets, so no local blockage of V4 was tried. ``make mask-diff`` on run 10's tile
reads::

    ni_tile                  M2                 20/0       305282   305416     0.2823
    ni_tile                  V1                 21/0       772067   772078     0.0204
    ni_tile                  V2                 25/0       116057   116139     0.0389
    ni_tile                  M3                 30/0       233142   233377     2.9603
    ni_tile                  V3                 35/0        54945    55015     0.0311
    ni_tile                  M4                 40/0       102070   102180     0.6298
    ni_tile                  V4                 45/0        30637    30638     0.0006

M1 and M5 do not differ. With the V4 bound set to 0 the same run fails, as it must::

    FAULT layer V4 differs in 1 shapes, more than 0

The top's masks
---------------

At the top one touched net has wires above M4: ``_05967_`` (``stage[17]``'s QN), which loses the
pin ``_25814_/D``. The first run took its wires up and routed it below M4, which took away a
VIA45 at (36.588, 74.988) um, so the frozen check failed on M5 and V4. In the second run the net
keeps all its wires. The old branch to ``_25814_/D`` (M2 to M4 between x = 33.3 and 34.3 um) then
ends on a pin of ``spare_26_low``, and the detailed router reports two violations and mends them
in its first pass, removing that branch alone::

    Completing 100% with 2 violations.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0195] Start 1st optimization iteration.
    Completing 100% with 0 violations.

The frozen check then passes every layer, and ``make mask-diff`` finds M2 to M4 and V1 to V3 only.

The new nets
------------

``make eco2-nets`` reads the final report's extraction of each level with the flow's corners.
Lines from its logs::

    ECO 2 net: eco2_store_status length 33.78 um, driver spare_13_and2/Y, loads spare_23_ao21/A2
    ECO 2 slack: eco2_error_term setup 387.3 ps at the slow corner, hold 57.3 ps at the fast corner
    ECO 2 net: eco2_status_select length 4.44 um, driver spare_26_ao21/Y, loads _26007_/A1 _25791_/C
    ECO 2 slack: eco2_release_owner setup 65.0 ps at the slow corner, hold 126.9 ps at the fast corner

The specification's tables hold every net.

DRC windows
-----------

Sign-off's drc check reads a drawn sample of 9.855 um windows: 36 of the tile's 64 and 460 of the
top's 2,296. ``make mask-diff`` writes the shapes that differ, and ``scripts/drc_windows.py``
finds, in each window's GDS of a drc run, which of them the window held, locating the window by
the extents of its M2 and M3 (which keep their crossing wires whole). On the trial tile, the
default draw alone leaves the shapes around group 23 unread, because window 57 (x 49.3 to 59.1,
y 69.0 to 78.8 um) is not drawn::

    not read: layer 30/0, 19 shapes within (53.50, 69.59) to (55.78, 70.37) um
    drc_windows: FAIL, 464 changed shapes, 97 not in any window read

Seed 22 draws it, and the two draws together read all 464 shapes. At the top a probe of seeds
started sign-off's drc with ``--seed N``, waited for its window files and stopped it. Seed 31
alone holds all 130 changed shapes, in three windows. The release run later showed that the
top's default draw holds the same three windows. ``make eco2-drc-seeds`` runs the tile's seed
22 and the top's seed 31 whole, and ``make eco2-drc-windows`` checks the union with each level's
default draw. The release run's figures are in ``release_8``'s record.

The edit adds markers of one stock rule that sign-off does not judge, M4.S.5 (parallel run below
44 nm), at the new wires: in the tile's default draw 1,242 before and 1,246 after, all four at
(54.85 to 55.00, 54.94 to 55.63) um beside group 18, found by comparing the two runs'
``violations.txt``. No other rule's count changed.

Whole sign-off of the trials
----------------------------

The trial tile passed every check of ``signoff/ni_tile_eco2.toml`` but ``record``, which a run
without ``--record`` cannot pass, with setup +23.9 ps, hold +9.0 ps and 2.9528 mW (row
``eco2_tile_trial``). Before the test patch its first run failed the locked bench's ``errors``
run, ``REF FAIL tile: error pulse 13 with only 12 responses to drop``, which is the changed
behaviour as the old expectation sees it. The trial top's run passed every check that it reached,
up to gatesim, frozen, equiv, rtl and slack among them, and then stopped without a verdict or
figures, for a reason that its log does not give. The release run signed off both.

Not run
-------

No ATPG was run on the new cells, and the probe draws of other seeds at the top were not run
through their decks.
