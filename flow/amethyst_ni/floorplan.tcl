# L outline: die and core follow the tile's abstract
source [file dirname [info script]]/outline.tcl
amethyst::outline

# The die's inner edges stand one row off the core's, since the grid drops rails that lie on an
# inner edge of the core.
set ::env(DIE_AREA) [amethyst::polygon $amethyst::notch_margin]
set ::env(CORE_AREA) [amethyst::polygon]
puts [format "L outline %.3f x %.3f um, west leg %.3f um wide, south leg %.3f um tall" $amethyst::die_width \
    $amethyst::die_height [expr {$amethyst::leg_width + $amethyst::notch_margin}] [expr {$amethyst::leg_height + $amethyst::notch_margin}]]
