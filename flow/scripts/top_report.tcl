# Top timing and layout checks

source [file join [file dirname [info script]] stage_checks.tcl]
set reports $::env(TOP_REPORT_DIR)
set mode $::env(TOP_REPORT_MODE)
set stage $::env(TOP_REPORT_STAGE)
file mkdir $reports

# Load one corner before the tree, both once it is built
# Placement is judged at the slow corner with ideal clocks. With a tree the
# slow corner gives setup and the fast corner hold.
set tree [expr {[info exists ::env(TOP_REPORT_FAST_LIBS)]}]
if {$tree} {
  define_corners slow fast
  foreach lib $::env(TOP_REPORT_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(TOP_REPORT_FAST_LIBS) { read_liberty -corner fast $lib }
  set corners {slow fast}
} else {
  foreach lib $::env(TOP_REPORT_LIBS) { read_liberty $lib }
  set corners {}
}
read_db $::env(TOP_REPORT_ODB)
set checks [open $reports/$mode.checks w]
puts "top_report: $stage, $mode mode, [expr {$tree ? {slow and fast corners} : {slow corner}}]"

# Read the mode's constraints as sign-off does
if {$tree} {
  set ::clock_tree_built 1
}
foreach sdc $::env(TOP_REPORT_SDC) {
  read_sdc $sdc
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $::env(TOP_REPORT_PLATFORM)/setRC.tcl

# Estimate or extract the wires
# Extraction has one set of rules on this kit, so the SPEF is read once for
# each corner to annotate both.
set parasitics [expr {$tree ? $::env(TOP_REPORT_PARASITICS) : "placement"}]
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(TOP_REPORT_RCX)
    write_spef $reports/$mode.spef
    foreach corner $corners {
      read_spef -corner $corner $reports/$mode.spef
    }
  }
  default { utl::error FLW 995 "Unknown parasitics $parasitics." }
}

# Report the timing
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $reports/$mode.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$mode.hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/$mode.setup_ends.rpt
puts $checks [format "figure setup_wns_ps %.1f" [worst_slack -max]]
puts $checks [format "figure setup_tns_ps %.1f" [total_negative_slack -max]]
puts $checks [format "figure hold_wns_ps %.1f" [worst_slack -min]]
foreach corner $corners {
  puts $checks [format "figure setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $checks [format "figure setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $checks [format "figure hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $checks [format "figure hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}

# Report the clock tree
# The latency of a register is the mean of its early and late arrival, and
# the memories count among the registers. A
# bank's registers are reached through its own tree, whose latency comes from
# its timing view of the same corner (the mean of the shortest and longest
# tree path at the sharpest slew).
proc view_tree_latency {lib} {
  set text [read [set file [open $lib]]][close $file]
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text]
    if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> value]} {
      utl::error FLW 996 "$lib has no $type on the clock pin."
    }
    set total [expr {$total + $value}]
  }
  expr {$total / 2.0}
}
proc pin_latency {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 997 "No rising clock arrival at [get_full_name $pin] at the $corner corner."
  }
  expr {($early + $late) / 2.0}
}
if {$tree && $mode eq "func"} {
  source /opt/signoff/sdc.tcl
  set sinks [::clock_arrival::sinks clk]
  set views [dict create slow $::env(TOP_REPORT_BANK_VIEW_SLOW) fast $::env(TOP_REPORT_BANK_VIEW_FAST)]
  set tree_report [open $reports/clock_tree.rpt w]
  foreach corner $corners {
    set latencies [dict values [dict get $sinks $corner]]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $checks [format "figure clock_latency_%s_ps %.1f" $corner $mean]
    puts $checks [format "figure clock_skew_%s_ps %.1f" $corner [expr {$high - $low}]]
    puts $tree_report [format "%s corner: %d register and memory clock pins, latency %.1f to %.1f ps, mean %.1f ps" \
      $corner [llength $latencies] $low $high $mean]
    set inside [view_tree_latency [dict get $views $corner]]
    set worst 0
    foreach bank [get_cells u_bank*] {
      set name [get_full_name $bank]
      set arrival [pin_latency $corner [get_pins $name/clk]]
      set offset [expr {$arrival + $inside - $mean}]
      if {abs($offset) > abs($worst)} { set worst $offset }
      puts $tree_report [format "  %s clk at %.1f ps, its registers at %.1f ps (%+.1f ps from the top's mean)" \
        $name $arrival [expr {$arrival + $inside}] $offset]
    }
    foreach memory [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] {
      set name [get_full_name $memory]
      set arrival [pin_latency $corner [get_pins $name/clk]]
      puts $tree_report [format "  %s clk at %.1f ps (%+.1f ps from the top's mean)" $name $arrival [expr {$arrival - $mean}]]
    }
    puts $checks [format "figure bank_offset_%s_ps %.1f" $corner $worst]
  }

  # Port registers against the mean
  # The port budgets count from the mean arrival, so each register on a port
  # path is reported by its distance from it.
  set port_cells [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set port_registers {}
  foreach cell $port_cells { dict set port_registers [get_full_name $cell] 1 }
  foreach corner $corners {
    set pins [dict get $sinks $corner]
    set mean [::clock_arrival::mean $pins]
    set worst 0
    set worst_name ""
    dict for {pin latency} $pins {
      set name [get_full_name [$pin instance]]
      if {![dict exists $port_registers $name]} continue
      if {abs($latency - $mean) > abs($worst)} {
        set worst [expr {$latency - $mean}]
        set worst_name $name
      }
    }
    puts $checks [format "figure port_skew_%s_ps %.1f" $corner $worst]
    puts $tree_report [format "%s corner: port register furthest from the mean: %s at %+.1f ps" $corner $worst_name $worst]
  }
  close $tree_report
}

# Report the worst slack of each route
# Bank pins are the ends of the top's routes to and from the banks.
proc route_slack {checks name args} {
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $checks "FAIL route $name: no path"
    return
  }
  puts $checks [format "figure route_%s_ps %s" $name [sta::format_time [[lindex $ends 0] slack] 1]]
}
route_slack $checks inputs -from [all_inputs -no_clocks]
route_slack $checks request_and_scan_outputs -to [get_ports {req_ready req_flush_done scan_out*}]
for {set bank 0} {$bank < 4} {incr bank} {
  route_slack $checks bank${bank}_in -to [get_pins u_bank$bank/* -filter "direction == input"]
  route_slack $checks bank${bank}_out -through [get_pins u_bank$bank/* -filter "direction == output"]
}
route_slack $checks queue_to_east_strip -from [get_cells {u_l2_out.held_q*}]
route_slack $checks east_strip_to_l2 -to [get_ports l2_*]

# Check the constraints
# Before placement the scan inputs of the flops are not stitched yet, so they
# are unconstrained endpoints then.
if {$stage eq "floorplan"} {
  puts $checks "note constraints: not checked before the scan chains are stitched"
} else {
  check_constraints $checks $reports $mode
}

# Check the banks, memories and supplies
set block [ord::get_db_block]
check_macros $checks $block
set open [check_supply_pins $checks $block]

# Cells have no legal places before placement, so the grid's reach is judged after it.
if {$stage ne "floorplan"} {
  check_supply_grid $checks
}
if {!$open} { puts $checks "pass supplies: every supply pin is connected" }

# Check the placement
if {$stage ne "floorplan"} {
  check_legality $checks
}

# Report the global route's overflow
if {$parasitics eq "global_routing"} {
  report_overflow $checks $::env(TOP_REPORT_CONGESTION)
}

# Check the routed wires
if {$parasitics eq "extracted"} {
  report_router_markers $checks $::env(TOP_REPORT_DRC)
  report_wire_length $checks $block
}

# Report the area
# Cells and area count the top's own cells and memories, and leave out the
# banks, taps and fillers.
if {$tree} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0
  set cells 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "sfw_bank" || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
    incr cells
  }
  puts $checks "figure cells $cells"
  puts $checks [format "figure area_um2 %.0f" $area]
}

# Write the layout for the floorplan check, the picture and sign-off
if {$mode eq "func"} {
  write_def $reports/almond_sfw.def
}

# Estimate the routing congestion
# Global routing of the placed design, before the clock tree, shows whether
# the corner by the notch can carry the buses.
if {$mode eq "func" && $stage eq "place"} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7
  global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
  puts $checks "pass congestion: global route done (see func.log and congestion.rpt)"
}
puts $checks "checks done"
close $checks
