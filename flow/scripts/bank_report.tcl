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
estimate_parasitics -placement

# Report the timing
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $reports/$mode.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$mode.hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts $checks [format "figure setup_wns_ps %.1f" $setup]
puts $checks [format "figure setup_tns_ps %.1f" $tns]
puts $checks [format "figure hold_wns_ps %.1f" $hold]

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

# Write the layout for the floorplan check and sign-off
if {$mode eq "func"} {
  write_def $reports/sfw_bank.def
}
puts $checks "checks done"
close $checks
