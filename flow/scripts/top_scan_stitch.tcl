# Top scan chain stitching

source $::env(TOP_FLOORPLAN)/floorplan.tcl
set chain_count $::top_floorplan(top_chains)
set chain_limit 600
set block [ord::get_db_block]

# Give the cells rough places to order the chains by
global_placement -skip_nesterov_place

# Collect the top's scan flops with their places
# The banks' flops are inside the hardened blocks, which bring their own
# chains to the top's ports.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set length [expr {int(ceil([llength $flops] / double($chain_count)))}]
if {$length > $chain_limit} {
  utl::error FLW 991 "[llength $flops] flops need chains of $length, over $chain_limit."
}

# Find or make the net of a scan port
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 992 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# Cut the flops into strips of equal count, south to north
# The scan pins are on the west edge, so each chain runs east in the south half
# of its strip and back west in the north half.
set flops [lsort -integer -index 2 $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tflops\tinverter\tfirst\tlast"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set east [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order [lmap item [concat $east $west] { lindex $item 0 }]

  # Link scan input, flops and scan output
  set previous [port_net $block scan_in\[$chain\]]
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $previous
    }
  }

  # Free the scan output from its tie cell
  set output [$block findBTerm scan_out\[$chain\]]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
  }

  # End the chain without inversion
  # The scan flops have only QN, so each stage inverts. A chain of odd length
  # gets an inverter before its output to make scan_out equal scan_in delayed.
  if {[llength $order] % 2} {
    if {$tied eq "NULL"} {
      set tied [odb::dbNet_create $block scan_out_${chain}_net]
      $output connect $tied
    }
    set last [lindex $order end]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] scan_out_${chain}_inv]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $tied
    set box [$last getBBox]
    $inverter setLocation [$box xMin] [$box yMin]
    $inverter setPlacementStatus PLACED
  } else {
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL" && ![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
  }
  puts $report "$chain\t[llength $order]\t[expr {[llength $order] % 2}]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
}
close $report

# Supply the new inverters
global_connect
puts "top_scan_stitch: [llength $flops] flops in $chain_count chains of at most $length"
