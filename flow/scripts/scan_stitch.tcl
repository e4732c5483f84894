# Bank scan chain stitching

source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]

# Count the chains by their scan input ports
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} { incr chain_count }
}
if {!$chain_count} {
  utl::error FLW 930 "The block has no scan_in ports."
}

# Stitch strips from west to east
# The scan pins are on the south edge, so each chain runs north and back south.
stitch_scan_chains $chain_count x
