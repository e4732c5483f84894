# Check the supply pairs over the banks
# Each bank's centre line must lie within 0.6 um of an M8 strap of each
# supply, where the bank draws its current from the top's grid.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 0.6

# Collect the M8 strap spans of each supply
foreach name {VDD VSS} {
  set spans($name) {}
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getName] ne "M8"} continue
      lappend spans($name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  if {![llength $spans($name)]} {
    utl::error FLW 972 "$name has no M8 strap."
  }
}

# Measure from each bank's centre line to the nearest strap crossing its middle
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sfw_bank"} continue
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach name {VDD VSS} {
    set best ""
    foreach span $spans($name) {
      lassign $span x0 y0 x1 y1
      if {$x0 > $middle || $x1 < $middle} continue
      set distance [expr {$centre < $y0 ? $y0 - $centre : ($centre > $y1 ? $centre - $y1 : 0)}]
      if {$best eq "" || $distance < $best} { set best $distance }
    }
    if {$best eq ""} {
      utl::error FLW 973 "No $name M8 strap crosses the middle of [$inst getName]."
    }
    set microns [expr {$best / double($dbu)}]
    puts [format "top_pdn_check: %s centre line %.3f um from the nearest %s strap" [$inst getName] $microns $name]
    if {$microns > $limit} {
      utl::error FLW 974 [format "%s: the nearest %s strap is %.3f um from the centre line (at most %.1f)." \
        [$inst getName] $name $microns $limit]
    }
  }
}
