# Bank timing and layout checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] stage_checks.tcl]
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

# Check the constraints, macros, supplies and placement
set block [ord::get_db_block]
set core [$block getCoreArea]
check_constraints $checks $reports $mode
check_macros $checks $block
set open [check_supply_pins $checks $block]
check_supply_grid $checks
if {!$open} { puts $checks "pass supplies: every supply pin is connected" }
check_legality $checks

# Report the global route's overflow
if {$parasitics eq "global_routing"} {
  report_overflow $checks $::env(BANK_REPORT_CONGESTION)
}

# Check the routed wires
if {$parasitics eq "extracted"} {
  set antennas [check_antennas -report_file $reports/$mode.antennas.rpt]
  if {$antennas} {
    puts $checks "FAIL antennas: $antennas violations (see $mode.antennas.rpt)"
  } else {
    puts $checks "pass antennas: none"
  }
  report_router_markers $checks $::env(BANK_REPORT_DRC)
  report_wire_length $checks $block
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
