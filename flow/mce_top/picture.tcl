# ----------------------------------------------------------------------------
# picture.tcl   Layout pictures of a placed top from its DEF
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and lanes first, with the supply nets hidden, then the grid alone
proc draw_pictures {} {
    set die [[ord::get_db_block] getDieArea]
    set resolution [expr {[ord::dbu_to_microns [$die dy]] / 2400.0}]
    set stem [file rootname $::env(PICTURE_PNG)]

    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -resolution $resolution $::env(PICTURE_PNG)

    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -resolution $resolution ${stem}_grid.png
}

# save_image draws nothing in a session started with the GUI, so the picture
# is taken from a GUI opened inside the script.
gui::show draw_pictures false
