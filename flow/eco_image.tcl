# Picture of an ECO's layout around its new cells, which are highlighted, without the power grid

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

select -type Inst -name eco1_cell* -highlight 0
select -type Inst -name eco1_branch* -highlight 1
select -type Inst -name eco1_hold* -highlight 2
select -type Inst -name eco1_split* -highlight 2
select -type Inst -name u_loader.error_saturated* -highlight 3
save_image -resolution 0.1 -area $::env(IMAGE_AREA) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/M7 false} \
  $::env(IMAGE_FILE)
