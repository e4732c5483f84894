# Top power grid

source $::env(TOP_FLOORPLAN)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Supply pairs over the banks' centre lines
# A bank draws its current through its M5 pin straps from the M8 straps that
# cross them. The M8 straps therefore come in VDD and VSS pairs, and each
# bank's horizontal centre line lies midway between the two straps of a pair,
# 0.5 um from the edge of each. The floorplan puts every bank on one phase of
# the pair pitch; this finds that phase by query and stops if a bank is off
# it. The straps are 0.672 um wide, which leaves the M6 landings of the
# stacked vias from M5 0.618 um tall, within M6's width limit of 0.64 um
# (M6.W.2). Two M8 edges longer than 1 um must stand 1 um apart (M8.S.8).
set m8_width 0.672
set m8_spacing 1.0
set pair_pitch $::top_floorplan(supply_pair_pitch)
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set phase {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sfw_bank"} continue
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # The offset places the centre of a pair's lower strap
  set offset [expr {fmod($centre - $core_y - ($m8_width + $m8_spacing) / 2.0, $pair_pitch)}]
  if {$offset < 0} { set offset [expr {$offset + $pair_pitch}] }
  if {$phase eq ""} {
    set phase $offset
  } elseif {abs($offset - $phase) > 0.002 && abs(abs($offset - $phase) - $pair_pitch) > 0.002} {
    utl::error FLW 970 "Bank [$inst getName] has its centre line at [format %.3f $centre] um, off the supply pair phase."
  }
  puts [format "top_pdn: %s centre line at y %.3f um" [$inst getName] $centre]
}
if {$phase eq ""} {
  utl::error FLW 971 "No bank found for the supply pairs."
}
puts [format "top_pdn: M8 pairs every %.2f um, the first centred %.3f um above the core's edge" $pair_pitch $phase]

# Rails, local straps and the mesh
# M1 and M2 rails rise to M5 straps, a pair every 5.4 um, and these to the M8
# pairs. M5 straps at that pitch cross each memory's M4 supply pins at least
# three times a net. M6 and M7 carry no straps and are left to signals. The
# chip grid feeds the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pair_pitch -offset $phase
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the upper vias
# The stock via arrays break the kit's spacing rules on V6 and V8.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory connections
# The memories have horizontal M4 supply pins, which the core's M5 straps cross.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Drop the mesh onto the banks
# The banks' supply pins are M5 straps; stacked vias join them to the M8
# straps above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells sfw_bank -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078
