DRC beyond sign-off's sample (release 1.3)
==========================================

Sign-off's drc check runs the kit's deck on a sample of windows of the die: 36 of the tile's 64 and
460 of the top's 2,296, drawn by a seed. Release 1.3's layouts of run ``release_7`` were read with
four further seeds at each level, each with its own folder::

    signoff run signoff/ni_tile.toml --only drc --seed N -j 3 --out build/drc-seeds/ni_tile_seedN
    signoff run build/top-dev/amethyst_ni_drc.toml --only drc --seed N -j 3 --out build/drc-seeds/amethyst_ni_seedN

for N = 11, 12, 13 and 14. The tile runs read the main build's routed tile, and the top runs a copy of
``signoff/amethyst_ni.toml`` whose files point at the main build's top of the same commit. Both
DEFs equal the release run's byte for byte, and their GDS files differ from the release run's only
in the time stamps of the library and structure records (a record-by-record comparison). The top's
seeds 13 and 14 ran at ``-j 7``, after two first starts at ``-j 2`` were stopped as too slow.

Every run passed: no marker in a judged rule. The markers in the rules that the kit's own stock
blocks break are counted by sign-off and not judged.

=========  ===========  ==============  ==================  ==============
level      seed         windows read    markers judged      stock markers
=========  ===========  ==============  ==================  ==============
tile       default      36 of 64        0                   28,543
tile       11           36 of 64        0                   28,404
tile       12           36 of 64        0                   27,955
tile       13           36 of 64        0                   27,691
tile       14           36 of 64        0                   28,145
top        default      460 of 2,296    0                   250,622
top        11           460 of 2,296    0                   250,044
top        12           460 of 2,296    0                   246,663
top        13           460 of 2,296    0                   241,540
top        14           460 of 2,296    0                   254,041
=========  ===========  ==============  ==================  ==============

The default seed's lines are those of the release run (``excerpts/release_7_*.txt``).

Windows of the tile
-------------------

Each window was located by the intersection of its layers' extents in the window's GDS, and is
named below by its column and row on the 8 by 8 grid of 9.855 um from the tile's origin::

    default  36 windows: 01 02 03 04 07 10 11 12 14 15 16 20 23 25 26 27 30 31 35 36 41 44 45 50 52 53 54 55 56 61 62 63 64 65 66 73
    seed 11  36 windows: 00 02 03 04 05 07 11 12 15 16 20 23 24 26 30 31 32 34 35 36 42 44 45 50 51 53 55 56 61 62 64 65 66 74 75 76
    seed 12  36 windows: 02 03 04 06 11 12 13 14 17 23 25 26 27 32 33 34 36 37 40 41 42 43 45 46 47 50 51 53 60 62 64 65 66 71 75 76
    seed 13  36 windows: 00 03 04 06 07 10 12 13 15 16 21 22 24 26 27 30 31 35 36 37 41 42 46 47 51 53 60 62 63 64 66 67 71 74 75 76
    seed 14  36 windows: 00 02 03 05 10 11 12 15 17 20 21 22 24 25 27 30 31 32 33 35 36 37 41 42 45 46 47 52 53 56 60 61 64 65 67 74
    union 60 of 64; never read: 57 70 72 77

The five draws read 60 of the tile's 64 windows. The four never read lie along the tile's east and
north edges.

Not done
--------

The top's windows could not be told apart in the same way: their extents overlap, and the 460
windows of a draw gave only about 305 distinct centres. So no union is given for the top, beyond
that each draw read 460 windows and the draws differ. No run read every window of either level.
