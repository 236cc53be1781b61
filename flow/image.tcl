# Picture of a placed layout from its DEF, cells and macros without the power grid

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Coarser than about 0.25 um a pixel, the viewer stops drawing standard cells
set resolution 0.4
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M7 false} \
  $::env(IMAGE_FILE)
