# Bank timing and layout checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BANK_REPORT_ODB)
set reports $::env(BANK_REPORT_DIR)
set mode $::env(BANK_REPORT_MODE)
file mkdir $reports
set checks [open $reports/$mode.checks w]

# Read the mode's constraints as sign-off does
if {$::env(BANK_REPORT_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(BANK_REPORT_SDC)
if {$::env(BANK_REPORT_TREE)} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate or extract the wires
# Extraction has one set of rules on this kit, so both corners read the same
# SPEF. It is read once for each corner to annotate both.
set parasitics [expr {[info exists ::env(BANK_REPORT_PARASITICS)] ? $::env(BANK_REPORT_PARASITICS) : "placement"}]
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $reports/$mode.spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $reports/$mode.spef
    }
  }
  default { utl::error FLW 951 "Unknown parasitics $parasitics." }
}

# Report the timing
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $reports/$mode.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$mode.hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts $checks [format "figure setup_wns_ps %.1f" $setup]
puts $checks [format "figure setup_tns_ps %.1f" $tns]
puts $checks [format "figure hold_wns_ps %.1f" $hold]
foreach corner $::env(CORNERS) {
  puts $checks [format "figure setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $checks [format "figure hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}

# Check the constraints
check_setup -verbose > $reports/$mode.check_setup.rpt
set text [read [set file [open $reports/$mode.check_setup.rpt]]][close $file]
if {[string trim $text] ne ""} {
  puts $checks "FAIL constraints: check_setup reports gaps (see $mode.check_setup.rpt)"
} else {
  puts $checks "pass constraints: check_setup is clean"
}

# Check the macros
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
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $checks "FAIL supply $net: $message"
  }
}
if {!$open} { puts $checks "pass supplies: every supply pin is connected" }

# Check the placement
if {[catch {check_placement -verbose} message]} {
  puts $checks "FAIL placement: $message"
} else {
  puts $checks "pass placement: legal"
}

# Report the global route's overflow
# The last congestion report of the stage, written after its final incremental
# route, lists each gcell edge over the adjusted capacity with its excess.
if {$parasitics eq "global_routing"} {
  set report $::env(BANK_REPORT_CONGESTION)
  if {![file exists $report]} {
    puts $checks "FAIL overflow: $report is missing"
  } else {
    set overflow 0
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> tracks]} { incr overflow $tracks }
    }
    close $file
    puts $checks "figure grt_overflow_tracks $overflow"
  }
}

# Check the routed wires
# The router's own markers are counted from its last report, since a fresh
# check of the whole die repeats most of the last iteration.
if {$parasitics eq "extracted"} {
  set antennas [check_antennas -report_file $reports/$mode.antennas.rpt]
  if {$antennas} {
    puts $checks "FAIL antennas: $antennas violations (see $mode.antennas.rpt)"
  } else {
    puts $checks "pass antennas: none"
  }
  set markers 0
  set file [open $::env(BANK_REPORT_DRC)]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $file
  puts $checks "figure router_markers $markers"
  if {$markers} {
    puts $checks "FAIL routing: $markers markers left by the router (see $::env(BANK_REPORT_DRC))"
  } else {
    puts $checks "pass routing: no markers left by the router"
  }
  set length 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { set length [expr {$length + [$wire getLength]}] }
  }
  puts $checks [format "figure wire_length_um %.0f" [expr {$length / double([$block getDbUnitsPerMicron])}]]
}

# Report the area
# Cells and area leave out taps and fillers, and utilization counts the taps.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0
set tap_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[string match {TAPCELL*} $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match {FILLER*} $name] && ![string match {DECAP*} $name]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts $checks "figure cells $cells"
puts $checks [format "figure area_um2 %.0f" $cell_area]
puts $checks [format "figure utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]

# Write the layout for the floorplan check and sign-off
if {$mode eq "func"} {
  write_def $reports/sfw_bank.def
}
puts $checks "checks done"
close $checks
