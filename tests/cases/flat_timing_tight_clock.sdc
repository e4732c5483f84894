# deliberate test bug: the functional constraints with 800 ps more setup
# uncertainty, so flat timing must report negative slack and fail.
source [file join $::env(PROJECT_DIR) constraints almond_sfw.func.sdc]
set_clock_uncertainty -setup 830 [get_clocks clk]
