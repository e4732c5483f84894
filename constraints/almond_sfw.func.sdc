# almond_sfw functional mode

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

# Mode
# Hold scan_en low: in this mode every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 8.0 [get_ports {l2_valid l2_addr* l2_half l2_op l2_word_en* l2_data*}]

# Request port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -max 450 [get_ports {req_ready req_flush_done}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready req_flush_done}]

# L2 port
set_input_delay {*}$outside -max 500 [get_ports l2_ready]
set_input_delay {*}$outside -min 0 [get_ports l2_ready]
set_output_delay {*}$outside -max 550 [get_ports {l2_valid l2_addr* l2_half l2_op l2_word_en* l2_data*}]
set_output_delay {*}$outside -min 0 [get_ports {l2_valid l2_addr* l2_half l2_op l2_word_en* l2_data*}]

# Reset and scan ports
# Note that req_ready is also a combinational output of rst_n, so that path has
# 1000 - 400 - 450 - 30 = 120 ps.
set_input_delay {*}$outside -max 400 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan paths
# scan_en is low in this mode, so no flop takes its scan input and scan_out
# carries no functional data. Setup on these paths is checked in the shift
# mode, where the bank chains' routes across the die fit the period. Their hold
# checks stay.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

