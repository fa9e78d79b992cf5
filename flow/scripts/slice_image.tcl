# Picture of a slice layout from its DEF

foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(KIT_SRAM_LEF)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.1 $::env(IMAGE_FILE)
