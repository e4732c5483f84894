# Word-enable ECO on the routed bank

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BANK_ECO_ODB)
read_sdc $::env(BANK_ECO_SDC)
set block [ord::get_db_block]
puts "bank_eco: start database $::env(BANK_ECO_ODB)"

# Find the written bit of the eviction output register
# Its scan flop has only QN, so a spare inverter gives the true value.
set flops {}
foreach inst [$block getInsts] {
  if {[string match {u_evict.evc_written_q*} [$inst getName]]} { lappend flops $inst }
}
if {[llength $flops] != 1} {
  utl::error FLW 970 "Expected one u_evict.evc_written_q flop, found [llength $flops]."
}
set flop [lindex $flops 0]
set written_n [[$flop findITerm QN] getNet]
if {$written_n eq "NULL"} {
  utl::error FLW 971 "[$flop getName] has no QN net."
}

# Free the word-enable port from its tie cell
# The tie cell stays in place with its output open, so that no base layer changes.
set port_net [[$block findBTerm evc_word_en] getNet]
set ties {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    if {![string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 972 "evc_word_en is driven by [[$iterm getInst] getName], not by a tie cell."
    }
    lappend ties $iterm
  }
}
if {[llength $ties] != 1} {
  utl::error FLW 973 "evc_word_en has [llength $ties] drivers."
}
set tie [[lindex $ties 0] getInst]

# Take the first spare inverter
set spare [$block findInst spare_invx2_0]
if {$spare eq "NULL"} {
  utl::error FLW 974 "The spare inverter spare_invx2_0 is missing."
}
set spare_input [$spare findITerm A]
set spare_output [$spare findITerm Y]
set spare_tie_net [$spare_input getNet]

# Take the first spare buffer to drive the port
# The inverter alone left the top's word-enable net of one bank at 0.378 ns
# of slew at SS, against the limit of 0.32 (top-eco-signoff-5): the port
# drives a long net of the frozen top, which was built with the pin constant.
set buffer [$block findInst spare_bufx4_2]
if {$buffer eq "NULL"} {
  utl::error FLW 975 "The spare buffer spare_bufx4_2 is missing."
}
set buffer_input [$buffer findITerm A]
set buffer_output [$buffer findITerm Y]

# Rewire in the database
global_route -start_incremental
$spare setDoNotTouch 0
$spare_tie_net setDoNotTouch 0
[lindex $ties 0] disconnect
$spare_input disconnect
$spare_input connect $written_n
set word_en_mid [odb::dbNet_create $block eco_evc_word_en]
$spare_output connect $word_en_mid
$buffer setDoNotTouch 0
$buffer_input disconnect
$buffer_input connect $word_en_mid
$buffer_output connect $port_net
$spare_tie_net setDoNotTouch 1
$spare setDoNotTouch 1
$buffer setDoNotTouch 1
puts "bank_eco: evc_word_en now driven by [$buffer getName] and [$spare getName] from [$flop getName]/QN, [$tie getName] left open"

# Reroute the nets whose pins changed
set touched [list $written_n $word_en_mid $port_net $spare_tie_net]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "bank_eco: rerouting [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Check timing on the placement estimate of the new wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -through $port_net -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min

# Save as the filled stage of the ECO variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(BANK_ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "bank_eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
