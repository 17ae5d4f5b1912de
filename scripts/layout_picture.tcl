# Picture of a placed or routed DEF
# LEFS="tech.lef cells.lef ..." DEF=design.def PNG=out.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -resolution 0.5 $::env(PNG)
