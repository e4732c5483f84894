# Spare cells near the eviction port

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the word-enable pin
set pin [$block findBTerm evc_word_en]
if {$pin eq "NULL"} {
  utl::error FLW 960 "The bank has no evc_word_en pin to place spares by."
}
set pin_box [$pin getBBox]
set core [$block getCoreArea]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Step into the core from the pin edge
set inset [expr {int(4.0 * $dbu)}]
if {$y <= [$core yMin]} {
  set y [expr {[$core yMin] + $inset}]
} elseif {$y >= [$core yMax]} {
  set y [expr {[$core yMax] - $inset}]
} elseif {$x <= [$core xMin]} {
  set x [expr {[$core xMin] + $inset}]
} else {
  set x [expr {[$core xMax] - $inset}]
}

# Create the spare group with a tie cell for its inputs
set kinds {INVx2 INVx2 BUFx4 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AO22x1 XNOR2x1}
set db [ord::get_db]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master spare_tie]
set tie_net [odb::dbNet_create $block spare_tie_lo]
[$tie findITerm L] connect $tie_net
$tie setLocation $x $y
$tie setPlacementStatus PLACED
$tie setDoNotTouch 1
set index 0
foreach kind $kinds {
  set master [$db findMaster ${kind}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 961 "Spare cell ${kind}_ASAP7_75t_R is not in the library."
  }
  set inst [odb::dbInst_create $block $master spare_[string tolower $kind]_$index]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    [$inst findITerm [$mterm getName]] connect $tie_net
  }
  set offset [expr {int(($index + 1) * 0.54 * $dbu)}]
  $inst setLocation [expr {$x + ($index % 2 ? $offset : -$offset)}] $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr index
}
$tie_net setDoNotTouch 1
global_connect
puts [format "bank_spares: %d spare cells and a tie cell near evc_word_en at (%.2f, %.2f) um" \
  [llength $kinds] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
