# Scan chains by location

# Find or make the net of a scan port
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# Stitch the scan flops into chains of equal length
# The flops are cut into strips of equal count along the strip axis (x or y).
# Each chain runs up the other axis in the first half of its strip and back
# down in the second half, so it starts and ends near the edge with the scan
# pins.
proc stitch_scan_chains {chain_count strip_axis} {
  set chain_limit 600
  set block [ord::get_db_block]
  set strip_index [dict get {x 1 y 2} $strip_axis]
  set run_index [expr {3 - $strip_index}]

  # Give the cells rough places to order the chains by
  global_placement -skip_nesterov_place

  # Collect the scan flops with their places
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set length [expr {int(ceil([llength $flops] / double($chain_count)))}]
  if {$length > $chain_limit} {
    utl::error FLW 931 "[llength $flops] flops need chains of $length, over $chain_limit."
  }

  # Cut the strips and order each chain
  set flops [lsort -integer -index $strip_index $flops]
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report "chain\tflops\tinverter\tfirst\tlast"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set out [lsort -integer -index $run_index [lrange $strip 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index $run_index [lrange $strip $half end]]
    set order [lmap item [concat $out $back] { lindex $item 0 }]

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
    set inverted [expr {[llength $order] % 2}]
    if {$inverted} {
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
    puts $report "$chain\t[llength $order]\t$inverted\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
  }
  close $report

  # Supply the new inverters
  global_connect
  puts "scan_stitch: [llength $flops] flops in $chain_count chains of at most $length"
}
