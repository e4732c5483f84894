# Router keep-outs at the data macros' pin edges

# Keep M5 off the strip between each macro's pin edge and its M4 obstruction
# The M4 pins sit one spacing away from the macro's M4 supply pins, so a via
# to M5 dropped in that strip shorts to the supply or breaks its spacing. With
# the strip closed the router reaches each pin along M4 from outside the macro.
# The keep-outs serve routing alone: the final report deletes every routing
# obstruction before it writes the DEF.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue

  # Find the pin edge from the signal pins
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr west } else { incr east }
  }

  # Measure the free strip from the master's M4 obstruction
  set free 0
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne $m4} continue
    set free [expr {max($free, $west > $east ? [$obstruction xMin] : [$master getWidth] - [$obstruction xMax])}]
  }
  if {!$free} {
    utl::error FLW 971 "[$inst getName] has no M4 obstruction to measure its pin strip from."
  }

  # Close the strip on M5
  if {$west > $east} {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $free}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $free}] [$box yMin] [$box xMax] [$box yMax]
  }
  incr count
  puts [format "bank_route_keepouts: %s pins %s, M5 strip of %.3f um" [$inst getName] \
    [expr {$west > $east ? "west" : "east"}] [expr {$free / double([$block getDbUnitsPerMicron])}]]
}
puts "bank_route_keepouts: $count macros"
