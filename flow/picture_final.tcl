# ------------------------------------------------------------------
# picture_final.tcl    routed-layout picture for the README
# ------------------------------------------------------------------

source flow/kit.tcl

read_kit_lefs
set picture_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$flow_build/tbe_final.def"}]
set picture_png [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$flow_build/tbe_final.png"}]
read_def $picture_def

# Signal routing is drawn, supplies and fill are not, so the bus band and
# the lane strips stay readable at README size.
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 800 $::picture_png
}

gui::show draw_picture false
