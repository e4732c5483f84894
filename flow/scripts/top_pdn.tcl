# Top power grid

set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M6 straps off the banks
# The grid avoids obstructions while it is built, so M6 is blocked over the
# banks for the first pass. That leaves M6 over the banks to the buses that
# cross them.
set m6 [[ord::get_db_tech] findLayer M6]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sfw_bank"} continue
  set box [$inst getBBox]
  lappend blocked [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rails, local straps and the mesh
# M1 and M2 rails rise to M5 straps, which M6 straps cross. M6 pairs sit
# between the M8 straps, so the stacked vias from M5 to M8 never meet an M6
# strap of the other net. An M8 strap of each net every 10.8 um crosses every
# channel of 12 um. The chip grid feeds the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 4.8
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 4.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias
# The stock via arrays break the kit's spacing rules on V6 and V8.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory connections
# The memories have horizontal M4 supply pins, which the core's M5 straps cross.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Build the first pass and free M6 over the banks
pdngen
foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}
puts "top_pdn: first pass built, M6 freed over [llength $blocked] banks"

# Drop the mesh onto the banks
# The banks' supply pins are M5 straps. The second pass keeps the grid above
# and adds stacked vias from the M8 straps down to those pins.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name banks -voltage_domains CORE -macro -cells sfw_bank -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078
