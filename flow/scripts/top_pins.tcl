# Top pin placement

source $::env(TOP_FLOORPLAN)/floorplan.tcl
set block [ord::get_db_block]

# Collect the signal ports by bus and bit
set bits {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> bus bit
  dict lappend bits $bus [expr {$bit eq "" ? 0 : $bit}]
}

# Name the ports of a bus from one bit to another, in that order
proc bus_range {bits bus first last} {
  if {![dict exists $bits $bus]} {
    utl::error FLW 951 "Port $bus is missing."
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    if {$bit ni [dict get $bits $bus]} {
      utl::error FLW 952 "Port $bus\[$bit\] is missing."
    }
    lappend names $bus\[$bit\]
  }
  return $names
}

# Pair each chain's scan input and output
proc chains {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names scan_in\[$chain\] scan_out\[$chain\]
  }
  return $names
}

# List the west edge from south to north
# The chains of banks 2 and 3 leave at the south end and those of banks 0 and
# 1 at the north end, towards their banks. The top's own chains are split
# around the request bus, and the single-bit ports sit in its middle, so that
# the reset gate on req_ready stays beside rst_n, req_valid and req_ready.
set bank_chains $::top_floorplan(bank_chains)
set top_chains $::top_floorplan(top_chains)
set west [concat \
  [chains [expr {$top_chains + 2 * $bank_chains}] [expr {$top_chains + 4 * $bank_chains - 1}]] \
  [chains 0 [expr {$top_chains / 2 - 1}]] \
  [bus_range $bits req_data 0 155] \
  req_valid req_ready rst_n clk req_flush_done scan_en \
  [bus_range $bits req_data 156 311] \
  [chains [expr {$top_chains / 2}] [expr {$top_chains - 1}]] \
  [chains $top_chains [expr {$top_chains + 2 * $bank_chains - 1}]]]

# List the L2 port from west to east
set south [concat l2_ready l2_valid l2_op l2_half \
  [bus_range $bits l2_word_en 0 3] [bus_range $bits l2_addr 0 33] [bus_range $bits l2_data 0 255]]

# Refuse a port that has no place
set listed [concat $west $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    utl::error FLW 953 "Port [$bterm getName] has no place on the edges."
  }
}

# Spread pins over an edge, alternating two layers
# Each pin goes to the nearest track of its own layer. Two pins of one layer
# on the same track would short, so that stops the run.
proc spread {names from to layers edge} {
  set step [expr {($to - $from) / ([llength $names] - 1)}]
  set used {}
  set index 0
  foreach name $names {
    lassign [lindex $layers [expr {$index % 2}]] layer offset pitch width
    set position [expr {$from + $index * $step}]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    set key $layer/[format %.3f $position]
    if {$key in $used} {
      utl::error FLW 954 "Pins $name and another share a track on $layer."
    }
    lappend used $key
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] \
        -pin_size [list 0.6 $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position 0] \
        -pin_size [list $width 0.6] -force_to_die_boundary
    }
    incr index
  }
}

# Place the request, clock, reset and scan pins on the top logic's west edge
lassign $::top_floorplan(west_pins) low high
spread $west $low $high {{M4 0.012 0.048 0.024} {M6 0.016 0.064 0.032}} west
puts "top_pins: placed [llength $west] pins on M4 and M6 from y = $low to $high um"

# Place the L2 pins on the east strip's south edge
lassign $::top_floorplan(l2_pins) low high
spread $south $low $high {{M5 0.012 0.048 0.024} {M7 0.016 0.064 0.032}} south
puts "top_pins: placed [llength $south] pins on M5 and M7 from x = $low to $high um"
