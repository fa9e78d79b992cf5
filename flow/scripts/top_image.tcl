# Picture of the top layout from its DEF

foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(SLICE_ABSTRACT_LEF)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and slices, without the supply mesh that covers them
save_image -resolution 0.44 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names true} \
  $::env(IMAGE_FILE)
