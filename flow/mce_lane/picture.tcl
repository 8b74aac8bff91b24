# ----------------------------------------------------------------------------
# picture.tcl   Picture of the routed lane
# ----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_def $::env(LAYOUT_DEF)

# Display controls work only inside the viewer, so the drawing runs there
set draw [file join [file dirname $::env(LAYOUT_PICTURE)] picture_draw.tcl]
set file [open $draw w]
puts $file [list set picture $::env(LAYOUT_PICTURE)]
puts $file {
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 360 $picture
}
close $file
gui::show "source $draw" false
