# Flat timing of the top and its banks

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_DIR)
# A session times either the whole design or the paths across the bank pins
set part $::env(FLAT_PART)
if {$part ni {whole crossings}} {
  puts "flat_timing: FAIL FLAT_PART is $part, not whole or crossings"
  exit 1
}
set name [expr {$part eq "whole" ? "${mode}_$corner" : "${mode}_${corner}_$part"}]
file mkdir $reports
set checks [open $reports/$name.checks w]
puts "flat_timing: $mode mode, $corner corner, $::env(FLAT_CLOCKS) clocks"

# Stop on a missing input
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_BANK_NETLIST) $::env(FLAT_TOP_NETLIST) \
  $::env(FLAT_BANK_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
foreach file $inputs {
  if {![file exists $file]} {
    puts $checks "FAIL input: $file is missing"
    puts "flat_timing: FAIL $file is missing"
    close $checks
    exit 1
  }
}

# Read the corner's cells and macros
# The bank's own timing view is left out, so that the bank links to its netlist.
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

# Link the top with the banks as modules
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design {*}$::env(FLAT_LINK_OPTIONS) almond_sfw
set banks [lmap cell [get_cells u_bank*] { get_full_name $cell }]
if {[llength $banks] != 4} {
  puts $checks "FAIL link: [llength $banks] banks found, not 4"
}

# Read the wires of both levels
puts "flat_timing: parasitics of the top and of $banks"
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# Count the drivers left without wires
# Unloaded outputs and tie cells need none. Any other such driver means that a
# SPEF does not belong to its netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $reports/$name.annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
# A name is looked up as printed, then with its dots and brackets escaped, as
# one timer prints the names that the other needs escaped.
proc find_driver {driver} {
  set escaped [string map {. \\. [ \\[ ] \\]} $driver]
  foreach name [list $driver $escaped] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin ne ""} { return $pin }
  }
  return ""
}
set missing [dict create top 0]
foreach bank $banks { dict set missing $bank 0 }
set unresolved {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} continue
  set driver [string trim $line]
  set pin [find_driver $driver]
  if {$pin eq ""} {
    lappend unresolved $driver
    continue
  }
  # Skip an output without a net, which the timer names NULL
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} continue
  set level [lindex [split $driver /] 0]
  dict incr missing [expr {[dict exists $missing $level] ? $level : "top"}]
}
puts $checks "figure unresolved_drivers [llength $unresolved]"
if {[llength $unresolved]} {
  puts $checks "FAIL parasitics: [llength $unresolved] drivers without wires are not found by name, first [lindex $unresolved 0]"
}
dict for {level count} $missing {
  puts $checks "figure unannotated_${level} $count"
  if {$count} {
    puts $checks "FAIL parasitics: $count loaded drivers of $level have no wires"
  }
}

# Read the mode's constraints
puts "flat_timing: [clock format [clock seconds] -format %T] reading the constraints"
# With a built tree at both levels the port budgets count from the mean clock
# arrival, as sign-off does. Before the top has a tree the clocks stay ideal.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Report the whole design
if {$part eq "whole"} {
  puts "flat_timing: [clock format [clock seconds] -format %T] timing the whole design"
  report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1 > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$name.hold.rpt
  set figures [list \
    setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
    hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min]]
  foreach {figure value} $figures {
    puts $checks [format "figure %s %.1f" $figure $value]
  }
  foreach side {setup hold} {
    set wns [dict get $figures ${side}_wns_ps]
    if {$wns < 0} {
      puts $checks [format "FAIL %s: worst slack %.1f ps, total %.1f ps" $side $wns [dict get $figures ${side}_tns_ps]]
    } else {
      puts $checks [format "pass %s: worst slack %.1f ps" $side $wns]
    }
  }
}

# Report the paths that cross a bank boundary
# One search a bank, direction and side; each found path is also written out.
if {$part eq "crossings"} {
  puts "flat_timing: [clock format [clock seconds] -format %T] timing the bank crossings"
  set crossing [open $reports/$name.crossing.rpt w]
  foreach bank $banks {
    foreach {way direction} {in input out output} {
      set pins [get_pins $bank/* -filter "direction == $direction"]
      foreach {side delay} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          puts $checks "FAIL crossing: no $side path through the ${direction}s of $bank"
          continue
        }
        puts $checks [format "figure %s_%s_%s_ps %s" $bank $way $side [sta::format_time [[lindex $ends 0] slack] 1]]
        with_output_to_variable text { sta::report_path_ends $ends }
        puts $crossing "$bank ${direction}s, $side\n$text"
      }
    }
  }
  close $crossing
}

puts "flat_timing: [clock format [clock seconds] -format %T] done"
puts $checks "checks done"
close $checks
puts "flat_timing: wrote $reports/$name.checks"
