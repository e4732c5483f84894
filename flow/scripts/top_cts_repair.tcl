# Top timing repair after the clock tree

set block [ord::get_db_block]

# Find the leaf nets of the ungated register tree
# The walk follows buffers and inverters from clk and stops at clock gates,
# so that a memory is never hung behind a gate. Only leaves of even
# inversion count, so that the memories keep the rising edge.
set nets [list [list [[$block findBTerm clk] getNet] 0]]
set leaves {}
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {![$load isInputSignal] || [$master isBlock] || [$master isSequential]} continue
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} continue
    set parity [expr {$inverted ^ [string match *INV* [$master getName]]}]
    lappend nets [list $output $parity]
    if {$parity} continue
    foreach sink [$output getITerms] {
      set sink_master [[$sink getInst] getMaster]
      if {[$sink_master isSequential] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend leaves $inst
        break
      }
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 983 "The clock tree has no ungated leaf to hang the memories on."
}
puts "top_cts_repair: [llength $leaves] ungated leaf buffers"

# Hang each memory on a copy of the leaf buffer nearest its clock pin
# The copy is fed by the same net as that leaf, so the memory is clocked with
# the registers around it. A memory's clock pin loads as much as 50 register
# clock pins, and on a shared leaf it slowed the edges of that leaf's
# registers past the clock slew limit.
set dbu [$block getDbUnitsPerMicron]
foreach inst $::top_memory_clock_pins {
  set pin [$inst findITerm clk]
  set point [$pin getAvgXY]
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
  $pin connect $feed

  # Place the copy in the channel beside the pin edge
  set macro [$inst getBBox]
  set side [expr {[lindex $point 1] - [$macro xMin] < [$macro xMax] - [lindex $point 1] ? -2.0 : 2.0}]
  set location [list [expr {[lindex $point 1] / double($dbu) + $side}] [expr {[lindex $point 2] / double($dbu)}]]
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins [$inst getName]/clk] \
    -location $location -buffer_name clkmemory -net_name clkmemory
  puts [format "top_cts_repair: %s clocked by a copy of %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Re-read the constraints against the built tree
# Port delays count from the mean arrival at the registers once the tree is
# built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Find the port registers clocked late
# The port budgets hold only for registers near the mean arrival. The tree
# builder leaves the clock gates of the east strip and the ingress on slow
# leaves, so their registers come out up to 70 ps late.
set arrivals [::clock_arrival::sinks clk]
set late {}
dict for {corner pins} $arrivals {
  set mean [::clock_arrival::mean $pins]
  dict for {pin latency} $pins {
    if {$latency - $mean > $::env(TOP_PORT_SKEW_LIMIT)} {
      dict set late [get_full_name [$pin instance]] 1
    }
  }
}
set port_cells [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_registers [lsort -unique [lmap cell $port_cells { get_full_name $cell }]]

# Find the clock gate of every port register
proc port_register_gate {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { return "" }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} { return "" }
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set port_gates {}
set gates {}
set ungated 0
foreach name $port_registers {
  set gate [port_register_gate $block $name]
  if {$gate ne ""} {
    dict set port_gates [$gate getName] $gate
  }
  if {![dict exists $late $name]} continue
  if {$gate eq ""} {
    incr ungated
  } else {
    dict set gates [$gate getName] $gate
  }
}

# Take the other port gates of the same leaves along
# A gate left alone on a leaf buffer is reached by a long wire once the others
# have moved, and its registers arrived 113 ps after the ports' reference
# register at FF once routed (top-signoff-10).
set leaves {}
dict for {name gate} $gates {
  dict set leaves [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst] 1
}
dict for {name gate} $port_gates {
  set feed [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$feed ne "NULL" && [dict exists $leaves [$feed getInst]]} {
    dict set gates $name $gate
  }
}

# Hang the gates one level higher
# Each gate takes its clock from the input of the buffer that fed it, which
# saves that buffer's delay for every register behind the gate.
dict for {name gate} $gates {
  set clock_pin [$gate findITerm CLK]
  set feed [[[$clock_pin getNet] getFirstOutput] getInst]
  set upper [[$feed findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  puts "top_cts_repair: clock gate $name moved from [$feed getName] to [$upper getName]"
}

# Remove the buffers left without a load
# A buffer whose every gate moved up would otherwise stay as a dangling leaf.
set removed 0
dict for {name gate} $gates {
  set upper [[$gate findITerm CLK] getNet]
  foreach load [$upper getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    puts "top_cts_repair: removed [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "top_cts_repair: [dict size $late] registers late, [dict size $gates] clock gates moved, $removed buffers removed, $ungated late port registers without a gate"

# Place each gate beside the buffer that it drives
# The tree builder leaves a gate near its old leaf, and its registers can
# lie 100 um away: on top-route-21 the L2 skid registers' gate drove a
# 107 um wire to its only buffer. Beside that buffer, the long wire is the
# gate's input, which a tree buffer drives.
set placed 0
dict for {name gate} $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue
  set box [$buffer getBBox]
  $gate setLocation [expr {[$box xMin] - [[$gate getMaster] getWidth]}] [$box yMin]
  incr placed
}
puts "top_cts_repair: $placed clock gates placed beside the buffer that they drive"

# Re-read the constraints against the changed tree
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
