# Router settings of the top's global route, sourced before its repair
# The router's repair buffers nets into or over hardened blocks against the
# slew that switching neighbours could add. No limit of the specification or
# of the sign-off asks for that, and at the top it buffered 21,119 nets
# (RSZ-9972, top-grt-5), which filled the top logic region to 95%.
set_signoff_parts -noise_cures 0
puts "router_settings: noise cures off"
