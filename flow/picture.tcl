# Picture of a layout from its DEF

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -width 1600 $::env(PICTURE)
puts "picture: $::env(PICTURE)"
