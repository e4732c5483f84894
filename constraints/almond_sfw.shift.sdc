# almond_sfw scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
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
# Hold scan_en high: every flop shifts from its scan input.
set_case_analysis 1 [get_ports scan_en]

# Hold rst_n high: reset stays inactive while the tester shifts. Its
# feed-through into req_ready gets no time under half-period budgets on both
# sides, and it carries nothing that a shift depends on.
set_case_analysis 1 [get_ports rst_n]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 8.0 [get_ports {l2_valid l2_addr* l2_half l2_op l2_word_en* l2_data*}]

# Port budgets
# Every port gets half the shift period on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
