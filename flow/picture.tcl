# ------------------------------------------------------------------
# picture.tcl    placed-layout picture for the README
# ------------------------------------------------------------------

source flow/kit.tcl

read_kit_lefs
read_def $flow_build/6_place.def

# Display controls work only inside the viewer, which draws offscreen.
# The detailed view draws cells that are only a few pixels wide.
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 800 $::flow_build/tbe_placed.png
}

gui::show draw_picture false
