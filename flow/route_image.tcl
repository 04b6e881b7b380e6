# Picture of the routed layout from its DEF: cells, signal and clock wires, without the supply mesh
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE_PNG)
