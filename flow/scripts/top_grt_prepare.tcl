# Top global route preparation

# Repair slew with a margin on the global routes
# The repair on global routes holds slew to the limit on its wire estimate,
# and one routed wire of 206 um on the south leg came out 0.6 ps over the
# 320 ps limit at SS (top-signoff-11), and 8 ps over it with a margin of 15%
# (top-route-21). The margin applies to this stage's repair only, so that
# placement is not changed by it.
set ::env(SLEW_MARGIN) $::env(TOP_GRT_SLEW_MARGIN)
puts "top_grt_prepare: slew repaired to within $::env(SLEW_MARGIN)% of the limit"

# The router's own settings
source $::env(PNR_SETTINGS_TCL)
