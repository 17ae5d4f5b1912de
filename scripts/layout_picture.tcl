# Picture of a placed or routed DEF
# LEFS="tech.lef cells.lef ..." DEF=design.def PNG=out.png [UM_PER_PIXEL=0.5] QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
set um_per_pixel [expr {[info exists ::env(UM_PER_PIXEL)] ? $::env(UM_PER_PIXEL) : 0.5}]
save_image -resolution $um_per_pixel $::env(PNG)
