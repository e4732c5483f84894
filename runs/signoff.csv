name,figure,value
almond_sfw,bench_isolated_miss_stall_cycles_all_banks,0
almond_sfw,bench_isolated_miss_stall_cycles_one_bank,0
almond_sfw,bench_isolated_miss_stall_cycles_refill,179
almond_sfw,bench_isolated_miss_stall_cycles_rewrite,214
almond_sfw,bench_isolated_miss_stall_cycles_two_words,0
almond_sfw,bench_isolated_miss_stall_cycles_victim_way_all_banks,0
almond_sfw,bench_isolated_miss_stall_cycles_victim_way_one_bank,0
almond_sfw,bench_isolated_miss_wave_interval_cycles_all_banks,4
almond_sfw,bench_isolated_miss_wave_interval_cycles_one_bank,4
almond_sfw,bench_isolated_miss_wave_interval_cycles_refill,11.46
almond_sfw,bench_isolated_miss_wave_interval_cycles_rewrite,9.49
almond_sfw,bench_isolated_miss_wave_interval_cycles_two_words,4
almond_sfw,bench_isolated_miss_wave_interval_cycles_victim_way_all_banks,4
almond_sfw,bench_isolated_miss_wave_interval_cycles_victim_way_one_bank,4
almond_sfw,bench_wave_interval_cycles,4
almond_sfw,cell_area_um2,12174.6
almond_sfw,core_area_um2,121675
almond_sfw,die_area_um2,167771
almond_sfw,excepted_endpoints,160
almond_sfw,exceptions,6
almond_sfw,hold_slack_ns,0.012098
almond_sfw,period_ns,1
almond_sfw,power_mw,242.189
almond_sfw,setup_slack_ns,0.010874
almond_sfw,synth_cells,59215
almond_sfw,timed_endpoints,52813
almond_sfw,wire_length_um,992267
almond_sfw_eco,bench_isolated_miss_stall_cycles_all_banks,0
almond_sfw_eco,bench_isolated_miss_stall_cycles_one_bank,0
almond_sfw_eco,bench_isolated_miss_stall_cycles_refill,179
almond_sfw_eco,bench_isolated_miss_stall_cycles_rewrite,214
almond_sfw_eco,bench_isolated_miss_stall_cycles_two_words,0
almond_sfw_eco,bench_isolated_miss_stall_cycles_victim_way_all_banks,0
almond_sfw_eco,bench_isolated_miss_stall_cycles_victim_way_one_bank,0
almond_sfw_eco,bench_isolated_miss_wave_interval_cycles_all_banks,4
almond_sfw_eco,bench_isolated_miss_wave_interval_cycles_one_bank,4
almond_sfw_eco,bench_isolated_miss_wave_interval_cycles_refill,11.46
almond_sfw_eco,bench_isolated_miss_wave_interval_cycles_rewrite,9.49
almond_sfw_eco,bench_isolated_miss_wave_interval_cycles_two_words,4
almond_sfw_eco,bench_isolated_miss_wave_interval_cycles_victim_way_all_banks,4
almond_sfw_eco,bench_isolated_miss_wave_interval_cycles_victim_way_one_bank,4
almond_sfw_eco,bench_wave_interval_cycles,4
almond_sfw_eco,cell_area_um2,12174.6
almond_sfw_eco,core_area_um2,121675
almond_sfw_eco,die_area_um2,167771
almond_sfw_eco,excepted_endpoints,160
almond_sfw_eco,exceptions,5
almond_sfw_eco,hold_slack_ns,0.012098
almond_sfw_eco,period_ns,1
almond_sfw_eco,power_mw,242.189
almond_sfw_eco,setup_slack_ns,0.010874
almond_sfw_eco,synth_cells,59215
almond_sfw_eco,timed_endpoints,52813
almond_sfw_eco,wire_length_um,992267
sfw_bank,bench_isolated_miss_stall_cycles_all_banks,0
sfw_bank,bench_isolated_miss_stall_cycles_one_bank,0
sfw_bank,bench_isolated_miss_stall_cycles_refill,179
sfw_bank,bench_isolated_miss_stall_cycles_rewrite,214
sfw_bank,bench_isolated_miss_stall_cycles_two_words,0
sfw_bank,bench_isolated_miss_stall_cycles_victim_way_all_banks,0
sfw_bank,bench_isolated_miss_stall_cycles_victim_way_one_bank,0
sfw_bank,bench_isolated_miss_wave_interval_cycles_all_banks,4
sfw_bank,bench_isolated_miss_wave_interval_cycles_one_bank,4
sfw_bank,bench_isolated_miss_wave_interval_cycles_refill,11.46
sfw_bank,bench_isolated_miss_wave_interval_cycles_rewrite,9.49
sfw_bank,bench_isolated_miss_wave_interval_cycles_two_words,4
sfw_bank,bench_isolated_miss_wave_interval_cycles_victim_way_all_banks,4
sfw_bank,bench_isolated_miss_wave_interval_cycles_victim_way_one_bank,4
sfw_bank,bench_wave_interval_cycles,4
sfw_bank,cell_area_um2,5326.77
sfw_bank,core_area_um2,12602.4
sfw_bank,die_area_um2,13121.4
sfw_bank,excepted_endpoints,0
sfw_bank,exceptions,2
sfw_bank,hold_slack_ns,0.010697
sfw_bank,period_ns,1
sfw_bank,power_mw,48.5239
sfw_bank,setup_slack_ns,0.035031
sfw_bank,synth_cells,22678
sfw_bank,timed_endpoints,31850
sfw_bank,wire_length_um,327636
sfw_bank_eco,bench_isolated_miss_stall_cycles_all_banks,0
sfw_bank_eco,bench_isolated_miss_stall_cycles_one_bank,0
sfw_bank_eco,bench_isolated_miss_stall_cycles_refill,179
sfw_bank_eco,bench_isolated_miss_stall_cycles_rewrite,214
sfw_bank_eco,bench_isolated_miss_stall_cycles_two_words,0
sfw_bank_eco,bench_isolated_miss_stall_cycles_victim_way_all_banks,0
sfw_bank_eco,bench_isolated_miss_stall_cycles_victim_way_one_bank,0
sfw_bank_eco,bench_isolated_miss_wave_interval_cycles_all_banks,4
sfw_bank_eco,bench_isolated_miss_wave_interval_cycles_one_bank,4
sfw_bank_eco,bench_isolated_miss_wave_interval_cycles_refill,11.46
sfw_bank_eco,bench_isolated_miss_wave_interval_cycles_rewrite,9.49
sfw_bank_eco,bench_isolated_miss_wave_interval_cycles_two_words,4
sfw_bank_eco,bench_isolated_miss_wave_interval_cycles_victim_way_all_banks,4
sfw_bank_eco,bench_isolated_miss_wave_interval_cycles_victim_way_one_bank,4
sfw_bank_eco,bench_wave_interval_cycles,4
sfw_bank_eco,cell_area_um2,5326.77
sfw_bank_eco,core_area_um2,12602.4
sfw_bank_eco,die_area_um2,13121.4
sfw_bank_eco,excepted_endpoints,0
sfw_bank_eco,exceptions,2
sfw_bank_eco,hold_slack_ns,0.010697
sfw_bank_eco,period_ns,1
sfw_bank_eco,power_mw,48.5239
sfw_bank_eco,setup_slack_ns,0.035026
sfw_bank_eco,synth_cells,22660
sfw_bank_eco,timed_endpoints,31852
sfw_bank_eco,wire_length_um,327677
