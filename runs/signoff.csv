name,figure,value
almond_sfw,bench_isolated_miss_stall_cycles_all_banks,0
almond_sfw,bench_isolated_miss_stall_cycles_one_bank,0
almond_sfw,bench_isolated_miss_stall_cycles_refill,179
almond_sfw,bench_isolated_miss_stall_cycles_rewrite,214
almond_sfw,bench_isolated_miss_stall_cycles_two_words,7
almond_sfw,bench_isolated_miss_wave_interval_cycles_all_banks,4
almond_sfw,bench_isolated_miss_wave_interval_cycles_one_bank,4
almond_sfw,bench_isolated_miss_wave_interval_cycles_refill,11.46
almond_sfw,bench_isolated_miss_wave_interval_cycles_rewrite,9.49
almond_sfw,bench_isolated_miss_wave_interval_cycles_two_words,4.01
almond_sfw,bench_wave_interval_cycles,4
almond_sfw,cell_area_um2,12078.2
almond_sfw,core_area_um2,121675
almond_sfw,die_area_um2,167771
almond_sfw,excepted_endpoints,160
almond_sfw,exceptions,6
almond_sfw,hold_slack_ns,0.01196
almond_sfw,period_ns,1
almond_sfw,power_mw,239.863
almond_sfw,setup_slack_ns,-0.003505
almond_sfw,synth_cells,58598
almond_sfw,timed_endpoints,52927
almond_sfw,wire_length_um,1.00546e+06
almond_sfw_eco,bench_isolated_miss_stall_cycles_all_banks,0
almond_sfw_eco,bench_isolated_miss_stall_cycles_one_bank,0
almond_sfw_eco,bench_isolated_miss_stall_cycles_refill,179
almond_sfw_eco,bench_isolated_miss_stall_cycles_rewrite,214
almond_sfw_eco,bench_isolated_miss_stall_cycles_two_words,7
almond_sfw_eco,bench_isolated_miss_wave_interval_cycles_all_banks,4
almond_sfw_eco,bench_isolated_miss_wave_interval_cycles_one_bank,4
almond_sfw_eco,bench_isolated_miss_wave_interval_cycles_refill,11.46
almond_sfw_eco,bench_isolated_miss_wave_interval_cycles_rewrite,9.49
almond_sfw_eco,bench_isolated_miss_wave_interval_cycles_two_words,4.01
almond_sfw_eco,bench_wave_interval_cycles,4
almond_sfw_eco,cell_area_um2,12078.2
almond_sfw_eco,core_area_um2,121675
almond_sfw_eco,die_area_um2,167771
almond_sfw_eco,excepted_endpoints,160
almond_sfw_eco,exceptions,5
almond_sfw_eco,hold_slack_ns,0.01196
almond_sfw_eco,period_ns,1
almond_sfw_eco,power_mw,239.863
almond_sfw_eco,setup_slack_ns,-0.003505
almond_sfw_eco,synth_cells,58598
almond_sfw_eco,timed_endpoints,52927
almond_sfw_eco,wire_length_um,1.00546e+06
sfw_bank,bench_isolated_miss_stall_cycles_all_banks,0
sfw_bank,bench_isolated_miss_stall_cycles_one_bank,0
sfw_bank,bench_isolated_miss_stall_cycles_refill,179
sfw_bank,bench_isolated_miss_stall_cycles_rewrite,214
sfw_bank,bench_isolated_miss_stall_cycles_two_words,7
sfw_bank,bench_isolated_miss_wave_interval_cycles_all_banks,4
sfw_bank,bench_isolated_miss_wave_interval_cycles_one_bank,4
sfw_bank,bench_isolated_miss_wave_interval_cycles_refill,11.46
sfw_bank,bench_isolated_miss_wave_interval_cycles_rewrite,9.49
sfw_bank,bench_isolated_miss_wave_interval_cycles_two_words,4.01
sfw_bank,bench_wave_interval_cycles,4
sfw_bank,cell_area_um2,5289.45
sfw_bank,core_area_um2,12602.4
sfw_bank,die_area_um2,13121.4
sfw_bank,excepted_endpoints,0
sfw_bank,exceptions,2
sfw_bank,hold_slack_ns,0.012206
sfw_bank,period_ns,1
sfw_bank,power_mw,48.2952
sfw_bank,setup_slack_ns,0.046103
sfw_bank,synth_cells,22477
sfw_bank,timed_endpoints,31850
sfw_bank,wire_length_um,318191
sfw_bank_eco,bench_isolated_miss_stall_cycles_all_banks,0
sfw_bank_eco,bench_isolated_miss_stall_cycles_one_bank,0
sfw_bank_eco,bench_isolated_miss_stall_cycles_refill,179
sfw_bank_eco,bench_isolated_miss_stall_cycles_rewrite,214
sfw_bank_eco,bench_isolated_miss_stall_cycles_two_words,7
sfw_bank_eco,bench_isolated_miss_wave_interval_cycles_all_banks,4
sfw_bank_eco,bench_isolated_miss_wave_interval_cycles_one_bank,4
sfw_bank_eco,bench_isolated_miss_wave_interval_cycles_refill,11.46
sfw_bank_eco,bench_isolated_miss_wave_interval_cycles_rewrite,9.49
sfw_bank_eco,bench_isolated_miss_wave_interval_cycles_two_words,4.01
sfw_bank_eco,bench_wave_interval_cycles,4
sfw_bank_eco,cell_area_um2,5289.45
sfw_bank_eco,core_area_um2,12602.4
sfw_bank_eco,die_area_um2,13121.4
sfw_bank_eco,excepted_endpoints,0
sfw_bank_eco,exceptions,2
sfw_bank_eco,hold_slack_ns,0.012206
sfw_bank_eco,period_ns,1
sfw_bank_eco,power_mw,48.2954
sfw_bank_eco,setup_slack_ns,0.046107
sfw_bank_eco,synth_cells,22434
sfw_bank_eco,timed_endpoints,31852
sfw_bank_eco,wire_length_um,318230
