read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply grid hides the cells, so the picture leaves met4, met5 and the supply nets out.
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/met4 false} -display_option {Layers/met5 false} \
  -display_option {Layers/via3 false} -display_option {Layers/via4 false} \
  $::env(IMAGE)
