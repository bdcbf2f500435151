foreach lef $::env(RIMD_TOP_LEFS) {
  read_lef $lef
}
read_def $::env(RIMD_TOP_DEF)

# routed signal and clock wires over the cells and macros, without the grid
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RIMD_TOP_IMAGE)
