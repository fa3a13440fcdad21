# Picture of a layout from its DEF

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE)
puts "picture: $::env(PICTURE)"
