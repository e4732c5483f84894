# Stage checks of both levels

# Check the constraints
proc check_constraints {checks reports mode} {
  check_setup -verbose > $reports/$mode.check_setup.rpt
  set text [read [set file [open $reports/$mode.check_setup.rpt]]][close $file]
  if {[string trim $text] ne ""} {
    puts $checks "FAIL constraints: check_setup reports gaps (see $mode.check_setup.rpt)"
  } else {
    puts $checks "pass constraints: check_setup is clean"
  }
}

# Check the macros
proc check_macros {checks block} {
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
}

# Count the unconnected supply pins
proc check_supply_pins {checks block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts $checks "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
      }
    }
  }
  return $open
}

# Sum the global route's overflow
# The last congestion report of the stage, written after its final incremental
# route, lists each gcell edge over the adjusted capacity with its excess.
proc report_overflow {checks report} {
  if {![file exists $report]} {
    puts $checks "FAIL overflow: $report is missing"
    return
  }
  set overflow 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} { incr overflow $tracks }
  }
  close $file
  puts $checks "figure grt_overflow_tracks $overflow"
}

# Count the router's markers
# They are counted from its last report, since a fresh check of the whole die
# repeats most of its last iteration.
proc report_router_markers {checks report} {
  set markers 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $file
  puts $checks "figure router_markers $markers"
  if {$markers} {
    puts $checks "FAIL routing: $markers markers left by the router (see $report)"
  } else {
    puts $checks "pass routing: no markers left by the router"
  }
}

# Sum the signal wires
proc report_wire_length {checks block} {
  set length 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { set length [expr {$length + [$wire getLength]}] }
  }
  puts $checks [format "figure wire_length_um %.0f" [expr {$length / double([$block getDbUnitsPerMicron])}]]
}

# Check that every cell and block reaches the grid
proc check_supply_grid {checks} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts $checks "FAIL supply $net: $message"
    } else {
      puts $checks "pass supply $net: every cell and block reaches the grid"
    }
  }
}

# Check the placement
proc check_legality {checks} {
  if {[catch {check_placement -verbose} message]} {
    puts $checks "FAIL placement: $message"
  } else {
    puts $checks "pass placement: legal"
  }
}
