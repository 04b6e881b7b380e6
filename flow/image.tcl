# Picture of a layout from its DEF: macros, pins and the placement density, without the supply mesh
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] $::env(IMAGE_PNG)
