# ----------------------------------------------------------------------------
# picture_routed.tcl   Picture of the routed top from its DEF
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh on M8 and M9 would cover everything, so it stays hidden
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 900 $::env(PICTURE_PNG)
}

# save_image draws nothing in a session started with the GUI, so the picture
# is taken from a GUI opened inside the script
gui::show draw_picture false
