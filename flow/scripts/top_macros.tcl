# Bank and memory placement

source $::env(TOP_FLOORPLAN)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site 0.054
set grid_y $::top_floorplan(macro_grid_y)
set halo $::top_floorplan(macro_halo)

# Place the banks in their slots
# Banks 0 and 1 face south, banks 2 and 3 are mirrored to face the channel
# under the notch.
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "Bank $name is missing."
  }
  lassign $::top_floorplan(bank,$name) orientation x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "top_macros: $name $orientation at ($x, $y)"
}

# Find the memories by master
proc memories {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  if {[llength $found] != 2} {
    utl::error FLW 962 "Expected two $master, found [llength $found]."
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place a facing pair
# The macros' pins are on their west edge, so the west macro is mirrored and
# both pin edges face the logic in the channel between them.
proc place_pair {pair x y channel} {
  global site grid_y
  set width [expr {[[[lindex $pair 0] getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set x [expr {round($x / $site) * $site}]
  set y [expr {ceil($y / $grid_y - 1e-9) * $grid_y}]
  set east [expr {round(($x + $width + $channel) / $site) * $site}]
  foreach inst $pair location [list $x $east] orientation {MY R0} {
    place_macro -macro_name [$inst getName] -location [list $location $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "top_macros: %s %s at (%.3f, %.3f)" [$inst getName] $orientation $location $y]
  }
}

# Place the queue pair in the southeast corner of the top logic
# The queue's read register sits in the channel between the macros, where the
# route to the east strip starts.
set bottom [lindex $::top_floorplan(top_logic) 1]
set east [lindex $::top_floorplan(core) 6]
set queue [memories $block fakeram7_64x256]
set width [expr {[[[lindex $queue 0] getMaster] getWidth] / double($dbu)}]
set channel 20.0
place_pair $queue [expr {$east - $halo - 2 * $width - $channel}] [expr {$bottom + $halo}] $channel

# Place the descriptor pair halfway up the west side, beside the ingress
# Decode and the coalescer then fill the middle of the top logic on their way
# to the crossbar.
lassign $::top_floorplan(top_logic) left bottom - top
set descriptor [memories $block fakeram7_128x64]
set height [expr {[[[lindex $descriptor 0] getMaster] getHeight] / double($dbu)}]
set ingress 20.0
place_pair $descriptor [expr {$left + $ingress}] [expr {($bottom + $top - $height) / 2}] 12.0
