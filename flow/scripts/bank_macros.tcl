# Data macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {![llength $macros]} {
  utl::error FLW 921 "The bank has no data macros."
}

# Size the row of facing pairs
# A pair is a mirrored macro (pins east) and a plain one (pins west) with the
# read-merge-write channel between them. Pairs stand back to back, a few sites
# apart: the macros' obstructions cover M1 to M3 whole, and a sliver between
# two of them breaks the metal spacing rule where no router can mend it.
set master [[lindex $macros 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel 20.0
set back 0.108
set pairs [expr {([llength $macros] + 1) / 2}]
set span [expr {[llength $macros] * $width + $pairs * $channel + ($pairs - 1) * $back}]

# Put the row flush with the north edge of the core, centred
# The macro pins are on M4 at multiples of 0.048 um from the macro origin, so
# the origin goes on that grid to keep them on tracks.
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set site 0.054
set x [expr {round((($left + $right - $span) / 2.0) / $site) * $site}]
set y [expr {floor(($top - $height) / 0.048 + 1e-9) * 0.048}]

# Place each pair
set placed {}
foreach inst $macros {
  set slot [expr {[llength $placed] % 2}]
  set orientation [expr {$slot == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed [$inst getName]
  puts [format "bank_macros: %s %s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
  set x [expr {$x + $width + ($slot == 0 ? $channel : $back)}]
  set x [expr {ceil($x / $site - 1e-9) * $site}]
}
