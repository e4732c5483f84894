# Bank power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps are the block's supply pins, where the top connects from above.
# The rails drop to M2 straight from the M5 straps. M4 carries no core straps
# because they block the stacked vias of the rails beneath them.
# The top feeds the bank's current into these pins along the bank's centre
# line, and from there it runs along each strap to the nearest stack of vias
# up to the top's M8. At 0.12 um that short run and the single column of cuts
# in each stack took most of the top's IR drop, so the straps are 0.216 um,
# the next width that the grid generator allows on M5 and an odd multiple of
# the minimum width (rule M5.W.3). The rails' stacks keep two columns of
# cuts, so that the wider straps block no more M3 tracks than before.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2

# Macro connections
# The register files have horizontal M4 supply pins. The core's M5 straps run
# over them, and this grid puts the vias where they cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
