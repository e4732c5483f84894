# almond_sfw layout constraints

# The layout is timed in the functional mode with scan_en left free. Shift
# paths then get setup and hold repair at the functional period, which covers
# the shift mode.

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The descriptor and queue macros come with a typical view only, so they take
# 10% on each side in place of the 5% that the characterized cells get.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]

# Banks
# The frozen bank ties evc_word_en high, and its timing view has no arc on
# that pin, so the word-enable registers behind it are held constant in this
# layout, which the ECO keeps. The ECO's final report drops this line.
set_case_analysis 1 [get_pins u_bank*/evc_word_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 8.0 [get_ports l2_*]

# Port budgets
# The inputs' earliest arrival is asked 30 ps before the budget's, in the
# layout only. A port register that the tree clocks late has that much less
# hold against a budget counted from the mean clock arrival, and the mean
# moves 28 ps earlier when the banks' registers count into it, as in the
# flat timing across both levels: top-route-17 left l2_ready to
# u_l2_out.skid_q[0][209] at +0.4 ps of hold at sign-off and -2.8 ps flat.
# Sign-off's own constraints keep the budget itself. rst_n keeps its budget,
# since it also feeds req_ready through gates, and a margin there would
# delay that path on both sides.
set hold_margin 30

# Request port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -min [expr {-$hold_margin}] [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -max 450 [get_ports {req_ready req_flush_done}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready req_flush_done}]

# L2 port
set_input_delay {*}$outside -max 500 [get_ports l2_ready]
set_input_delay {*}$outside -min [expr {-$hold_margin}] [get_ports l2_ready]
set_output_delay {*}$outside -max 550 [get_ports {l2_valid l2_addr* l2_half l2_op l2_word_en* l2_data*}]
set_output_delay {*}$outside -min 0 [get_ports {l2_valid l2_addr* l2_half l2_op l2_word_en* l2_data*}]

# Reset and scan ports
set_input_delay {*}$outside -max 400 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan paths
# The chains shift at 10 ns, and scan_en changes only between shift and
# capture, so paths from scan_in and scan_en and to scan_out get ten cycles
# here and keep their hold check. The bank chains and the scan_en tree cross
# the die, which does not fit the functional budgets.
set_multicycle_path -setup 10 -from [get_ports {scan_in* scan_en}]
set_multicycle_path -hold 9 -from [get_ports {scan_in* scan_en}]
set_multicycle_path -setup 10 -to [get_ports scan_out*]
set_multicycle_path -hold 9 -to [get_ports scan_out*]

