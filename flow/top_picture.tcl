# Top level picture of the placement

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_IN)

# Draw the cells one by one, without wires and tracks
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Tracks/* false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE)
puts "picture: $::env(PICTURE)"
