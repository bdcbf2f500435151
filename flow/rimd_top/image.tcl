foreach lef $::env(RIMD_TOP_LEFS) {
  read_lef $lef
}
read_def $::env(RIMD_TOP_DEF)

# placed cells, macros and regions, without wires and the grid
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(RIMD_TOP_IMAGE)
