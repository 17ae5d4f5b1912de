ni_tile route: clock tree, routing and the first whole sign-off
===============================================================

This run takes the seventh placement (16,459 synthesized cells, 60.2% after placement) through
the clock tree, routing, filler cells and GDS with ``make tile-final THREADS=4``. The placement
stage is unchanged: its database has the same checksum as before the later stages were added.

Clock tree
----------

The tree is built of BUFx12 cells with its skew bounded at 40 ps, and clock wires are priced as
M5 while it is built. The port budgets of the SDC count from the mean clock arrival, so the SDC
is read again once the tree stands, and setup and hold are repaired at both corners with a hold
margin of 10 ps. The tree builder reported::

    [INFO CTS-0102]  Path depth 5 - 5
    [INFO CTS-0901]  Latency 248.3 - 268.1 ps, skew 19.9 ps, largest slew at a register 37.8 ps

The flow's own skew report reads about 180 ps, because it counts the clock pins of the 64 clock
gates as sinks. Sign-off measures 16.4 ps among the registers.

We compared it with the stock tree (no clock wire setting, no bound on skew, buffers picked from
the libraries), both judged at global route.

=========================  ============  =============
figure                     stock tree    BUFx12 tree
=========================  ============  =============
latency (ps)               234.5-246.6   248.3-268.1
skew at registers (ps)     12.1          19.9
slew at a register (ps)    45.9          37.8
hold buffers               3,373         3,193
setup slack at GR (ps)     +13.2         +15.0
=========================  ============  =============

The two are close, and we kept the bounded tree for its sharper edges and fewer hold buffers.
About 3,200 hold buffers is a lot for 6,217 flops. Most sit on scan links between neighbouring
flops, which the flow times in the functional period with scan_en left free, and on inputs whose
earliest arrival is the mean clock arrival.

Routing
-------

Global routing on M2 to M6 ended with no overflow after two extra passes (341 tracks over at
first, the tightest area at 87%). Setup at global route was +15.0 ps with no failing endpoint, so
detailed routing was started. It finished with no violation (``DRT-0199 Number of violations =
0``) on 121 mm of wire, nothing above M6.

Sign-off
--------

A first run of the timing and layout groups failed in structure on 28 constant outputs and 54
unread inputs. All are flit fields that a tile never uses: the reserved field, the response
fields and the destination of an outgoing request, and the header and byte enables of an
incoming response. They are now listed under ``[[allow]]`` with their reasons. The first whole
run (``signoff run signoff/ni_tile.toml -j 4``) then passed every check but record::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ni_tile: run once with --record, and commit it

A second whole run with ``--record`` wrote runs/signoff.csv and ended in ``SIGNOFF PASS``, and a
third without it, on a tile rebuilt from an empty work folder, checked the figures against it.
The rebuilt DEF and netlist were byte for byte the same as before.

==================  =========  =========  =========
figure              SS         TT         FF
==================  =========  =========  =========
setup slack (ps)    +27.7      +147.5     +195.9
hold slack (ps)     +24.1      +16.4      +7.9
clock arrival (ps)  237.1      165.2      124.7
==================  =========  =========  =========

The figures hold in every mode, with a total negative slack of 0. The worst setup path runs from
``u_tracking_table.data_valid[9]`` to ``u_tracking_table.is_head[27]``, and the worst hold at FF
is a scan link. The port registers lie within 10.8 ps of the mean arrival, and the clock slew is
26.9 ps at most. The routed tile has 22,419 cells (3,915 um2) in a 76.68 um square core, which
is 67.1% full. Placement had 60.2%, and the tree, the repairs and the hold buffers add the rest.

The virus draws 6.45 mW at TT, and the static drop is 0.127% on VDD and 0.145% on VSS against
the tile's 0.5%. The DRC deck found no marker outside the 13 rules that stock blocks break too
(27,741 markers there), and LVS traced every wire and via of the GDS to the cells' pins.

The scan shift simulation (``make tile-scan``) shifted a random stream through all four chains
of the routed netlist (1,554, 1,554, 1,554 and 1,555 flops) and got it back after each chain's
length. With one flop left out of the chain list it failed on 790 bits.

The stages took 6 to 8 s (tree and repair), 3 to 4 s (global route), 3 s (detailed route) and
about 6 s (fill, report and GDS) on four threads, after 68 to 82 s for ``make ci-tile``. A
whole sign-off run took 15 to 17 minutes with four jobs.

Not checked: the DRC deck ran on 36 of the die's 64 windows, LVS extracted no devices, and the
drop was taken with ideal supplies at the tile's M6 pins. The final utilization is 67.1%, above
the 58% that the outline was sized for.
