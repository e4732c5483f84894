# Bank views for the top

# Read one corner only
# With several corners loaded, every view gets the slow clock-to-output.
set corner $::env(TOP_VIEW_CORNER)
set out $::env(TOP_VIEW_DIR)
file mkdir $out
foreach lib $::env(TOP_VIEW_LIBS) { read_liberty $lib }
read_db $::env(TOP_VIEW_ODB)
puts "top_bank_views: $corner corner of $::env(TOP_VIEW_ODB)"

# Time the placed bank
# The constraints carry no driving cell, because the timing model would count
# that cell into every arc.
read_sdc $::env(TOP_VIEW_SDC)
source $::env(TOP_VIEW_PLATFORM)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Write the timing model and, once, the abstract
write_timing_model -library_name sfw_bank_$corner -cell_name sfw_bank $out/sfw_bank_$corner.lib
puts "top_bank_views: wrote $out/sfw_bank_$corner.lib"
if {$::env(TOP_VIEW_WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/sfw_bank.lef
  puts "top_bank_views: wrote $out/sfw_bank.lef"
}
