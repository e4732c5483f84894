name,figure,value
almond_sfw,bench_wave_interval_cycles,4
almond_sfw,cell_area_um2,12059.9
almond_sfw,core_area_um2,121327
almond_sfw,die_area_um2,167151
almond_sfw,excepted_endpoints,160
almond_sfw,exceptions,7
almond_sfw,hold_slack_ns,0.011195
almond_sfw,period_ns,1
almond_sfw,power_mw,239.749
almond_sfw,setup_slack_ns,0.039675
almond_sfw,synth_cells,59100
almond_sfw,timed_endpoints,52927
almond_sfw,wire_length_um,982127
almond_sfw_eco,bench_wave_interval_cycles,4
almond_sfw_eco,cell_area_um2,12059.9
almond_sfw_eco,core_area_um2,121327
almond_sfw_eco,die_area_um2,167151
almond_sfw_eco,excepted_endpoints,160
almond_sfw_eco,exceptions,7
almond_sfw_eco,hold_slack_ns,0.011195
almond_sfw_eco,period_ns,1
almond_sfw_eco,power_mw,239.749
almond_sfw_eco,setup_slack_ns,0.039675
almond_sfw_eco,synth_cells,59100
almond_sfw_eco,timed_endpoints,52927
almond_sfw_eco,wire_length_um,982127
sfw_bank,bench_wave_interval_cycles,4
sfw_bank,cell_area_um2,5304.45
sfw_bank,core_area_um2,12516.8
sfw_bank,die_area_um2,13034.1
sfw_bank,excepted_endpoints,0
sfw_bank,exceptions,2
sfw_bank,hold_slack_ns,0.012077
sfw_bank,period_ns,1
sfw_bank,power_mw,48.3544
sfw_bank,setup_slack_ns,0.038636
sfw_bank,synth_cells,22348
sfw_bank,timed_endpoints,31814
sfw_bank,wire_length_um,334639
sfw_bank_eco,bench_wave_interval_cycles,4
sfw_bank_eco,cell_area_um2,5304.45
sfw_bank_eco,core_area_um2,12516.8
sfw_bank_eco,die_area_um2,13034.1
sfw_bank_eco,excepted_endpoints,0
sfw_bank_eco,exceptions,2
sfw_bank_eco,hold_slack_ns,0.012087
sfw_bank_eco,period_ns,1
sfw_bank_eco,power_mw,48.3545
sfw_bank_eco,setup_slack_ns,0.038639
sfw_bank_eco,synth_cells,22172
sfw_bank_eco,timed_endpoints,31816
sfw_bank_eco,wire_length_um,334679
