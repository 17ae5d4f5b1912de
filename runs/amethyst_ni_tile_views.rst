amethyst_ni placement against the tile flow's own views
=======================================================

Until this run the top was placed against views that its own build wrote from an early tile
placement (73.0 x 73.2 um). The tile flow now writes its LEF and one Liberty per corner from its
placed database (``make views``), and the tile has grown to 78.84 um square at 58% with the
scan flops and taps counted. The L follows from the tile: the outline script derives the legs
from the tile's LEF, the channels and the corridor.

======================  ===============  =================  ============  ===========
run                     tile (um)        L outline (um)     WNS SS (ps)   WNS FF (ps)
======================  ===============  =================  ============  ===========
top_place_9             73.0 x 73.2      517.4 x 379.6      +102.7        +272.1
top_place_10            78.84 x 78.84    552.4 x 401.8      +124.9        +272.3
======================  ===============  =================  ============  ===========

The west leg is now 97.1 um wide and the south leg 127.2 um tall; the widest channel between
tiles is 11.45 um. Utilization over the L is 56.2%, and 10.0% outside the tiles.

Not checked: hold, clocks after the tree, routing. The tile views rest on its placement with
ideal clocks.
