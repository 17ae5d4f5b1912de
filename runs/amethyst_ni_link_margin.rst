amethyst_ni floorplan: room for the west leg's links
====================================================

A trial global route of the placed top (our own run, ahead of the flow's routing stage) checked
whether the links from the far tiles find their tracks. With the west leg's tiles 4 um off the
notch, it ended with 2,567 gcell edges over capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M3             1438177        272440           18.94%             0 /  4 / 1127
    M5             1023728        174480           17.04%             0 /  3 / 682
    M7             1341675        149488           11.14%             0 /  4 / 675

Cause
-----

Tiles 6 and 7 face south, so their links run down over the tiles below them. M7 over a 73 um tile
has about 1,140 tracks, of which the supply straps take some 130 and the router keeps back a
quarter, which leaves less than the 600 or so link wires that cross tile 5.
The router sent the rest down the 4 um strip between the west leg's tiles and the notch: 2,010 of
the overflow lay there, and 550 over the tiles themselves.

Fix
---

The west leg's tiles now stand 10 um off the notch. The west leg grows from 85.3 to 91.3 um, which
keeps its two columns of bumps, and the outline from 84,392 to 86,668 um2.

=======================  =============  ==============  =============  =========
run                      west leg (um)  overflow edges  tightest gcell  WNS (ps)
=======================  =============  ==============  =============  =========
4 um off the notch       85.3           2,567           143%           +79.3
10 um off the notch      91.3           90              102%           +95.1
=======================  =============  ==============  =============  =========

Unchecked: detailed routing. The remaining overflow (M2, M4 and M6, one track at most on any edge)
lies where the corridor leaves the corner.
