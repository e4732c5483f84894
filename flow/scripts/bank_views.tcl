# Bank timing views and abstract

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 961 "A timing view needs exactly one corner loaded, not $corner."
}
read_db $::env(BANK_VIEW_ODB)
set out $::env(BANK_VIEW_DIR)

# Time the routed bank on its extracted wires
set ::clock_tree_built 1
read_sdc $::env(BANK_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BANK_VIEW_SPEF)
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name sfw_bank_$corner -cell_name sfw_bank $out/sfw_bank_$corner.lib
puts "bank_views: wrote $out/sfw_bank_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/sfw_bank.abstract.lef
  puts "bank_views: wrote $out/sfw_bank.abstract.lef"
}
