# Top layout picture

foreach lef $::env(TOP_PICTURE_LEFS) { read_lef $lef }
read_def $::env(TOP_PICTURE_DEF)

# Show cells, blocks, regions and pins
# The supply mesh would hide the placement at this scale. At 0.2 um a pixel
# the standard cells are still drawn.
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(TOP_PICTURE)
puts "top_picture: wrote $::env(TOP_PICTURE)"
