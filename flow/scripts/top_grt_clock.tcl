# Top clock sizing on the global routes

# The port budgets count from the mean clock arrival, so every register on a
# port path must be clocked near it. The tree stage's estimate put the east
# strip's registers 15 ps later than the routed tree on average, and up to
# 39 ps (top-route-16), while the estimate on global routes stayed within
# 15 ps of sign-off's extraction (top-route-15). The trunk is therefore sized
# here, on the global routes, and the nets of the sized buffers are routed
# again.

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Registers on port paths
set port_cells [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_registers [lsort -unique [lmap cell $port_cells { get_full_name $cell }]]

global_route -start_incremental

# Size the trunk towards the late port registers
# The east strip's whole branch runs through weak trunk buffers (BUFx3 to
# BUFx4f), and its registers stayed up to 53 ps late at SS once routed, gates
# moved or not (top-signoff-11). Each round takes the port register furthest
# from the mean at either corner and, if it is late by more than
# TOP_PORT_SKEW_TARGET (ps), tries the next larger drive for each clock
# buffer on its clock path, one at a time. The trial that brings the worst
# distance down most is kept; a round in which none helps ends the sizing.
# The distance counts both ways, so no step may bring a register on the
# trunk's other side too far ahead.
proc clock_path_buffers {block name} {
  set inst [$block findInst $name]
  set path {}
  if {$inst eq "NULL"} { return $path }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { return $path }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^BUF} $master]} break
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }
  return $path
}
proc worst_port_offset {port_registers} {
  set worst 0
  set worst_name ""
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    dict for {pin latency} $pins {
      set name [get_full_name [$pin instance]]
      if {![dict exists $port_registers $name]} continue
      set offset [expr {$latency - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
  }
  return [list $worst $worst_name]
}
proc larger_drive {master} {
  set drives {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  if {![regexp {^(BUF[^_]+)(_.*)$} [$master getName] -> cell flavor]} { return NULL }
  set at [lsearch -exact $drives $cell]
  if {$at < 0 || $at == [llength $drives] - 1} { return NULL }
  [ord::get_db] findMaster [lindex $drives $at+1]$flavor
}
set port_dict {}
foreach name $port_registers { dict set port_dict $name 1 }
set sized 0
lassign [worst_port_offset $port_dict] worst worst_name
for {set round 1} {$round <= $::env(TOP_PORT_SKEW_ROUNDS)} {incr round} {
  puts [format "top_grt_clock: sizing round %d, worst port register %s at %+.1f ps" $round $worst_name $worst]
  if {$worst <= $::env(TOP_PORT_SKEW_TARGET)} break
  set best ""
  set best_worst $worst
  set best_name $worst_name
  foreach buffer [clock_path_buffers $block $worst_name] {
    set old_master [$buffer getMaster]
    set new_master [larger_drive $old_master]
    if {$new_master eq "NULL"} continue
    $buffer swapMaster $new_master
    estimate_parasitics -global_routing
    lassign [worst_port_offset $port_dict] trial trial_name
    $buffer swapMaster $old_master
    if {abs($trial) < abs($best_worst) - 0.5} {
      set best $buffer
      set best_worst $trial
      set best_name $trial_name
    }
  }
  if {$best eq ""} {
    estimate_parasitics -global_routing
    puts "top_grt_clock: no larger drive on the path of $worst_name brings it nearer the mean"
    break
  }
  set old_name [[$best getMaster] getName]
  $best swapMaster [larger_drive [$best getMaster]]
  estimate_parasitics -global_routing
  incr sized
  puts [format "top_grt_clock: %s sized from %s to %s, worst port register now %s at %+.1f ps" \
    [$best getName] $old_name [[$best getMaster] getName] $best_name $best_worst]
  set worst $best_worst
  set worst_name $best_name
}
puts [format "top_grt_clock: %d trunk buffers sized, worst port register %s at %+.1f ps" $sized $worst_name $worst]

# Repair the timing that the sizing moved, and route the changed nets
repair_timing_helper
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
