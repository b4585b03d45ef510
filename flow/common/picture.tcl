# Layout picture of a placed or routed level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins, without the supply straps that would hide them
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
