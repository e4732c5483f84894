# Top clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate assumes a far more resistive layer than the
# one the trunks are routed on, which makes the tree builder add levels.
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the clock net
# The tree builder would put the memories on the banks' macro tree, which is
# balanced to the banks' own latency and reaches them far ahead of the
# registers. They are hung on the register tree once it is built. The banks
# stay on the net, so that the tree is balanced to the latency in their view.
set ::top_memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram7_* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 981 "Memory [$inst getName] has no clock pin on a net."
  }
  lappend ::top_memory_clock_pins $inst
  $iterm disconnect
}
if {[llength $::top_memory_clock_pins] != 4} {
  utl::error FLW 982 "Expected four memories, found [llength $::top_memory_clock_pins]."
}
puts "top_cts_prepare: [llength $::top_memory_clock_pins] memory clock pins taken off the tree"
