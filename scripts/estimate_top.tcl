# Netlist and estimated wires of the placed top

set odb $::env(ESTIMATE_ODB)
set out $::env(ESTIMATE_DIR)
if {![file exists $odb]} {
  puts "estimate_top: FAIL $odb is missing"
  exit 1
}

# Read the slow corner, so that the estimates carry the libraries' units
foreach lib $::env(ESTIMATE_LIBS) { read_liberty $lib }
read_db $odb
source $::env(ESTIMATE_PLATFORM)/setRC.tcl

# Write the wires as placed and the netlist they belong to
estimate_parasitics -placement -spef_file $out/almond_sfw.spef
write_verilog $out/almond_sfw.v
puts "estimate_top: wrote $out/almond_sfw.v and $out/almond_sfw.spef from $odb"
