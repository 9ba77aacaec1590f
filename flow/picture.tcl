# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros under the met5 straps, without signal wires
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Layers/met4 false} \
  $::env(PICTURE)
