8ac0a638a5f23144e97c44f1796ad92199527a8fac80ab3802dc839f1b3d6a32  build/ni_tile/final/ni_tile.def
36935ccc640f1259745a9b526665b5e4c87fa2ea878c75ef59996c631f11ed70  build/amethyst_ni/final/amethyst_ni.def
