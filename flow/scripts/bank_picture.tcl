# Routed bank picture

foreach lef $::env(BANK_PICTURE_LEFS) { read_lef $lef }
read_def $::env(BANK_PICTURE_DEF)

# Draw the bank about 800 pixels wide
# Fillers and the supply grid are hidden so that cells and signal wires stand
# out. The margin covers the pins below the south edge.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 760.0}] \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BANK_PICTURE)
puts "bank_picture: wrote $::env(BANK_PICTURE)"
