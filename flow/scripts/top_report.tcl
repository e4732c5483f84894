# Top timing and layout checks

set reports $::env(TOP_REPORT_DIR)
set mode $::env(TOP_REPORT_MODE)
set stage $::env(TOP_REPORT_STAGE)
file mkdir $reports
foreach lib $::env(TOP_REPORT_LIBS) { read_liberty $lib }
read_db $::env(TOP_REPORT_ODB)
set checks [open $reports/$mode.checks w]
puts "top_report: $stage, $mode mode, slow corner"

# Read the mode's constraints as sign-off does
read_sdc $::env(TOP_REPORT_SDC)
source $::env(TOP_REPORT_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# Report the timing
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $reports/$mode.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$mode.hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/$mode.setup_ends.rpt
puts $checks [format "figure setup_wns_ps %.1f" [worst_slack -max]]
puts $checks [format "figure setup_tns_ps %.1f" [total_negative_slack -max]]
puts $checks [format "figure hold_wns_ps %.1f" [worst_slack -min]]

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
  check_setup -verbose > $reports/$mode.check_setup.rpt
  set text [read [set file [open $reports/$mode.check_setup.rpt]]][close $file]
  if {[string trim $text] ne ""} {
    puts $checks "FAIL constraints: check_setup reports gaps (see $mode.check_setup.rpt)"
  } else {
    puts $checks "pass constraints: check_setup is clean"
  }
}

# Check the banks and memories
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts $checks "FAIL macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $checks "FAIL macro $name lies outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      puts $checks "FAIL macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts $checks "pass macros: [llength $macros] checked"

# Check the supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} { puts $checks "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
# Cells have no legal places before placement, so the grid's reach is judged after it.
if {$stage ne "floorplan"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts $checks "FAIL supply $net: $message"
    } else {
      puts $checks "pass supply $net: every cell and block reaches the grid"
    }
  }
}
if {!$open} { puts $checks "pass supplies: every supply pin is connected" }

# Check the placement
if {$stage ne "floorplan"} {
  if {[catch {check_placement -verbose} message]} {
    puts $checks "FAIL placement: $message"
  } else {
    puts $checks "pass placement: legal"
  }
}

# Write the layout for the floorplan check, the picture and sign-off
if {$mode eq "func"} {
  write_def $reports/almond_sfw.def
}

# Estimate the routing congestion
# Global routing of the placed design, before the clock tree, shows whether
# the corner by the notch can carry the buses.
if {$mode eq "func" && $stage ne "floorplan"} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7
  global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
  puts $checks "pass congestion: global route done (see func.log and congestion.rpt)"
}
puts $checks "checks done"
close $checks
