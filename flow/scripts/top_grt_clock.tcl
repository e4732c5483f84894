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

# Size the clock paths of the port registers furthest from the mean
# The east strip's whole branch runs through weak trunk buffers (BUFx3 to
# BUFx4f), and its registers stayed up to 53 ps late at SS once routed, gates
# moved or not (top-signoff-11). The tree builder also leaves the clock gates
# at ICGx1: on top-route-21 the gate of the L2 skid registers drove its long
# output wire at 199 ps of slew at SS. Gates hung higher after the tree can
# leave their registers early instead: on top-route-22 the skid registers
# behind one of them came out 52.9 ps before the mean at SS. Each round takes
# the latest or earliest port register at either corner, whichever lies
# further out beyond TOP_PORT_SKEW_TARGET (ps), and tries the next larger
# drive (late) or smaller drive (early) for each clock buffer and gate on its
# clock path, one at a time. The trial that brings that side in most is kept
# if it leaves the other side within its distance or the target. A side on
# which no trial helps is closed.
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
      lappend path $inst
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^BUF} $master]} break
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }
  return $path
}
proc port_extremes {port_registers} {
  set late -1e9
  set late_name ""
  set early 1e9
  set early_name ""
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    dict for {pin latency} $pins {
      set name [get_full_name [$pin instance]]
      if {![dict exists $port_registers $name]} continue
      set offset [expr {$latency - $mean}]
      if {$offset > $late} {
        set late $offset
        set late_name $name
      }
      if {$offset < $early} {
        set early $offset
        set early_name $name
      }
    }
  }
  return [list $late $late_name $early $early_name]
}
proc larger_drive {master} {
  if {[string match ICG* [$master getName]]} {
    set drives {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  } else {
    set drives {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  }
  if {![regexp {^((?:BUF|ICG)[^_]+)(_.*)$} [$master getName] -> cell flavor]} { return NULL }
  set at [lsearch -exact $drives $cell]
  if {$at < 0 || $at == [llength $drives] - 1} { return NULL }
  [ord::get_db] findMaster [lindex $drives $at+1]$flavor
}
proc smaller_drive {master} {
  if {[string match ICG* [$master getName]]} {
    set drives {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  } else {
    set drives {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  }
  if {![regexp {^((?:BUF|ICG)[^_]+)(_.*)$} [$master getName] -> cell flavor]} { return NULL }
  set at [lsearch -exact $drives $cell]
  if {$at <= 0} { return NULL }
  [ord::get_db] findMaster [lindex $drives $at-1]$flavor
}
set port_dict {}
foreach name $port_registers { dict set port_dict $name 1 }
set sized 0
set stuck {}
lassign [port_extremes $port_dict] late late_name early early_name
for {set round 1} {$round <= $::env(TOP_PORT_SKEW_ROUNDS)} {incr round} {
  puts [format "top_grt_clock: sizing round %d, port registers from %+.1f ps (%s) to %+.1f ps (%s)" \
    $round $early $early_name $late $late_name]

  # Take the side further from the mean that is still open
  set side ""
  if {$late > $::env(TOP_PORT_SKEW_TARGET) && ![dict exists $stuck late]} {
    set side late
  }
  if {-$early > $::env(TOP_PORT_SKEW_TARGET) && ![dict exists $stuck early] && ($side eq "" || -$early > $late)} {
    set side early
  }
  if {$side eq ""} break
  if {$side eq "late"} {
    set step larger_drive
    set name $late_name
    set distance $late
    set other [expr {-$early}]
  } else {
    set step smaller_drive
    set name $early_name
    set distance [expr {-$early}]
    set other $late
  }
  set other_bound [expr {max($other, $::env(TOP_PORT_SKEW_TARGET))}]

  # Keep the trial that brings this side nearest, without pushing the other side out
  set best ""
  set best_distance $distance
  foreach buffer [clock_path_buffers $block $name] {
    set old_master [$buffer getMaster]
    set new_master [$step $old_master]
    if {$new_master eq "NULL"} continue
    $buffer swapMaster $new_master
    estimate_parasitics -global_routing
    lassign [port_extremes $port_dict] trial_late trial_late_name trial_early trial_early_name
    $buffer swapMaster $old_master
    set trial_distance [expr {$side eq "late" ? $trial_late : -$trial_early}]
    set trial_other [expr {$side eq "late" ? -$trial_early : $trial_late}]
    if {$trial_distance < $best_distance - 0.5 && $trial_other <= $other_bound} {
      set best $buffer
      set best_distance $trial_distance
    }
  }
  if {$best eq ""} {
    estimate_parasitics -global_routing
    puts "top_grt_clock: no other drive on the path of $name brings it nearer the mean"
    dict set stuck $side 1
    continue
  }
  set old_name [[$best getMaster] getName]
  $best swapMaster [$step [$best getMaster]]
  estimate_parasitics -global_routing
  incr sized
  puts "top_grt_clock: [$best getName] sized from $old_name to [[$best getMaster] getName] for $name"
  lassign [port_extremes $port_dict] late late_name early early_name
}
puts [format "top_grt_clock: %d clock buffers and gates sized, port registers from %+.1f ps (%s) to %+.1f ps (%s)" \
  $sized $early $early_name $late $late_name]

# Repair the timing that the sizing moved, and route the changed nets
repair_timing_helper
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
