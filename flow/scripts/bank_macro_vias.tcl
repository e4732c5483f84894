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
# Each bar sits on the centre line of its M5 strap. A via at the end of a
# macro pin is cut back to the pin, so its centre lies up to 3 nm off the
# strap's, and a bar there stuck out of the strap as an M5 notch, which
# breaks M5.AUX.3 (M5 may not bend).
set swapped 0
set centred 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set straps {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m5} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    set old {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![dict exists $wide [$via getName]]} continue
      lassign [$sbox getViaXY] x y
      set strap ""
      foreach box $straps {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set strap $box
          break
        }
      }
      if {$strap eq ""} {
        utl::error FLW 976 "A via onto a macro pin at ($x, $y) lies on no M5 strap of [[$swire getNet] getName]."
      }
      lassign $strap x0 y0 x1 y1
      if {$x1 - $x0 != 2 * $half_width && $y1 - $y0 != 2 * $half_width} {
        utl::error FLW 977 "The M5 strap at ($x0, $y0) is not as wide as the bar via."
      }
      if {$x1 - $x0 == 2 * $half_width} {
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y $y
      } else {
        set centre_x $x
        set centre_y [expr {($y0 + $y1) / 2}]
      }
      if {$centre_x != $x || $centre_y != $y} { incr centred }
      lappend old [list $sbox $centre_x $centre_y [$sbox getWireShapeType]]
    }
    foreach entry $old {
      lassign $entry sbox x y shape
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $bar $x $y $shape
      incr swapped
    }
  }
}
puts "bank_macro_vias: $swapped vias onto the macro pins replaced, $centred of them moved onto their strap's centre line"
