# Picture of a layout from its DEF
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The window stays hidden; the picture is drawn all the same.
gui::show "" false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macros" visible true
save_image -resolution 0.2 $::env(IMAGE)
