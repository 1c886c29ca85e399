# Picture of a routed top: openroad -exit image.tcl, with ODB and PNG set
# Run through gui::show, which the final report of the flow uses too.
read_db $::env(ODB)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 600 $::env(PNG)
} false
