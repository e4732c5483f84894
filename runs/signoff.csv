name,figure,value
sfw_bank,bench_wave_interval_cycles,4
sfw_bank,cell_area_um2,5327.88
sfw_bank,core_area_um2,11594.6
sfw_bank,die_area_um2,12092.7
sfw_bank,excepted_endpoints,0
sfw_bank,exceptions,2
sfw_bank,hold_slack_ns,0.013139
sfw_bank,period_ns,1
sfw_bank,power_mw,48.368
sfw_bank,setup_slack_ns,0.032529
sfw_bank,synth_cells,22348
sfw_bank,timed_endpoints,31814
sfw_bank,wire_length_um,334077
