# Tile placement and the notch
source [file dirname [info script]]/outline.tcl
amethyst::outline
set block [ord::get_db_block]

# South leg R0 from the corner eastwards, west leg MX from the corner northwards, so that every
# tile's NoC edge faces the corridor or the corner and its core edge faces west.
dict for {index origin} $amethyst::tile_origin {
    lassign $origin x y orientation
    set name u_tile$index
    if {[$block findInst $name] eq "NULL"} {
        error "amethyst_ni: no instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# The notch belongs to the L2 bank: no wire or via of ours goes there.
set tech [ord::get_db_tech]
set notch [lmap value [list [expr {$amethyst::leg_width + $amethyst::notch_margin}] \
    [expr {$amethyst::leg_height + $amethyst::notch_margin}] $amethyst::die_width $amethyst::die_height] \
    {ord::microns_to_dbu $value}]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}
