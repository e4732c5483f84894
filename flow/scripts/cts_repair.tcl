# Timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaf buffers of the ungated register tree
# Only buffers reached from clk through other buffers and inverters count, so
# that a macro is never hung behind a clock gate. The tree builder may put a
# pair of inverters in the trunk, so the walk counts inversions and takes only
# leaves whose input is the clock in its true sense.
set nets [list [list [[$block findBTerm clk] getNet] 0]]
set leaves {}
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {![$load isInputSignal]} continue
    if {[string match {BUF*} $master]} {
      set flip 0
    } elseif {[string match {INV*} $master] || [string match {CKINV*} $master]} {
      set flip 1
    } else {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} continue
    lappend nets [list $output [expr {$inverted ^ $flip}]]
    if {$flip || $inverted} continue
    foreach sink [$output getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend leaves $inst
        break
      }
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 941 "The clock tree has no ungated leaf buffers to hang the macros on."
}

# Hang each macro on a copy of its nearest leaf buffer
# The copy is fed by the same net as that leaf, so the macro is clocked with
# the flops around it.
set macros {}
foreach entry $::bank_macro_clock_pins {
  dict lappend macros [lindex $entry 0] [lindex $entry 1]
}
dict for {inst pins} $macros {
  set point [[$inst findITerm [lindex $pins 0]] getAvgXY]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [lindex $point 1]) + abs([$box yMin] - [lindex $point 2])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  foreach pin $pins { [$inst findITerm $pin] connect $feed }
  set loads [lmap pin $pins { get_pins [$inst getName]/$pin }]
  set location [list [expr {[lindex $point 1] / double($dbu) - 2.0}] [expr {[lindex $point 2] / double($dbu)}]]
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $loads -location $location \
    -buffer_name clkmacro -net_name clkmacro
  puts "cts_repair: [$inst getName] clocked beside [$best getName]"
}

# Re-read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
