# Top layout picture

foreach lef $::env(TOP_PICTURE_LEFS) { read_lef $lef }
read_def $::env(TOP_PICTURE_DEF)

# Show cells, blocks, regions and pins
# The supply mesh would hide the placement at this scale. At 0.2 um a pixel
# the standard cells are still drawn, and a coarser scale gives a picture
# for the documents.
set resolution [expr {[info exists ::env(TOP_PICTURE_RESOLUTION)] ? $::env(TOP_PICTURE_RESOLUTION) : 0.2}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(TOP_PICTURE)
puts "top_picture: wrote $::env(TOP_PICTURE)"
