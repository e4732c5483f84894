# Bank pin placement

# List the ports bus by bus, west to east
# Updates come in at the west end and evictions leave at the east end, each
# facing the part of the top that serves it, with clock and reset between.
set buses {
  scan_en scan_in
  upd_valid upd_op upd_addr upd_data upd_credit
  ctl_flush ctl_ready ctl_flush_done
  clk rst_n
  evc_ready evc_valid evc_op evc_word_en evc_word evc_addr evc_data
  scan_out
}
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> bus bit
  if {[lsearch -exact $buses $bus] < 0} {
    utl::error FLW 901 "Port [$bterm getName] belongs to no listed bus."
  }
  lappend ports [list [lsearch -exact $buses $bus] [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
}
set ports [lsort -integer -index 0 [lsort -integer -index 1 $ports]]

# Spread the pins over the west half of the south edge on M5 tracks
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set west [expr {[$die xMin] / double($dbu) + 2.0}]
set east [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu - 1.0}]
set step [expr {($east - $west) / ([llength $ports] - 1)}]
set pitch 0.048
set offset 0.012
if {$step < 2 * $pitch} {
  utl::error FLW 902 "[llength $ports] pins do not fit the west half of the south edge."
}
set index 0
foreach port $ports {
  set x [expr {$west + $index * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name [lindex $port 2] -layer M5 -location [list $x 0] \
    -pin_size {0.024 0.6} -force_to_die_boundary
  incr index
}
puts "bank_pins: placed [llength $ports] pins on M5 from x = $west to $east um"
