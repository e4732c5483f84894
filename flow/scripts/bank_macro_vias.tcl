# Vias onto the data macros' supply pins

# The grid generator joins the 0.216 um M5 straps to the macros' 96 nm M4 pins
# with the wide power via, whose M4 landing covers the whole pin. The macros
# have no layout, so that landing is the only M4 there, and 96 nm, an even
# multiple of M4's minimum width, breaks rule M4.W.3. Each such via is
# replaced by one bar cut under an M4 landing 72 nm tall, inside the pin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]
set m4_min [$m4 getWidth]

# Find the vias whose M4 is an even multiple of its minimum width
set wide {}
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $m4} continue
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$height % $m4_min == 0 && ($height / $m4_min) % 2 == 0} {
      dict set wide [$via getName] $via
    }
  }
}
puts "bank_macro_vias: [dict size $wide] via kinds with an even M4 height: [dict keys $wide]"

# Make the replacement: one bar cut, M4 three minimum widths tall
set half_width 0
dict for {name via} $wide {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $v4} {
      set half_width [expr {max($half_width, ([$box xMax] - [$box xMin]) / 2)}]
    }
  }
}
if {[dict size $wide] && !$half_width} {
  utl::error FLW 975 "No V4 cut found in the vias to replace."
}
set cut_half [expr {$m4_min / 2}]
set landing_half [expr {3 * $m4_min / 2}]
set bar [odb::dbVia_create $block bank_macro_via4_5]
odb::dbBox_create $bar $m4 -$half_width -$landing_half $half_width $landing_half
odb::dbBox_create $bar $v4 -$half_width -$cut_half $half_width $cut_half
odb::dbBox_create $bar $m5 -$half_width -$landing_half $half_width $landing_half

# Swap the vias in the supply wires
set swapped 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set old {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![dict exists $wide [$via getName]]} continue
      lassign [$sbox getViaXY] x y
      lappend old [list $sbox $x $y [$sbox getWireShapeType]]
    }
    foreach entry $old {
      lassign $entry sbox x y shape
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $bar $x $y $shape
      incr swapped
    }
  }
}
puts "bank_macro_vias: $swapped vias onto the macro pins replaced"
