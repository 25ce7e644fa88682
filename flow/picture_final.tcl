# ------------------------------------------------------------------
# picture_final.tcl    routed-layout picture for the README
# ------------------------------------------------------------------

source flow/kit.tcl

read_kit_lefs
read_def $flow_build/tbe_final.def

# Signal routing is drawn, supplies and fill are not, so the bus band and
# the lane strips stay readable at README size.
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 800 $::flow_build/tbe_final.png
}

gui::show draw_picture false
