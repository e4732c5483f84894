# Clock tree preparation

# Estimate clock wires on M5
# The platform's estimate assumes a far more resistive layer than the one the
# trunk is routed on, which makes the tree builder insert needless levels.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the clock net
# The tree builder would give the macros a branch of their own, clocked well
# ahead of the flops. They are hung on the register tree after it is built.
set ::bank_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {rclk wclk}} {
      lappend ::bank_macro_clock_pins [list $inst [[$iterm getMTerm] getName] [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts_prepare: [llength $::bank_macro_clock_pins] macro clock pins taken off the tree"
