# Top scan chain stitching

source [file join [file dirname [info script]] scan_chains.tcl]
source $::env(TOP_FLOORPLAN)/floorplan.tcl

# Stitch strips from south to north
# The scan pins are on the west edge, so each chain runs east and back west.
# The banks' flops are inside the hardened blocks, which bring their own
# chains to the top's ports, so only the top's chains are stitched here.
stitch_scan_chains $::top_floorplan(top_chains) y
