name,figure,value
dp_bam,bench_link_words_pct,100
dp_bam,bench_window_end_ns,5417
dp_bam,bench_window_start_ns,1417
dp_bam,cell_area_um2,5751.47
dp_bam,core_area_um2,20451.2
dp_bam,die_area_um2,21082.3
dp_bam,excepted_endpoints,12719
dp_bam,exceptions,21
dp_bam,hold_slack_ns,0.009943
dp_bam,max_delays_ns,13.8
dp_bam,period_ns,1
dp_bam,power_mw,42.4728
dp_bam,setup_slack_ns,0.166324
dp_bam,synth_cells,32564
dp_bam,timed_endpoints,35833
dp_bam,wire_length_um,218363
dp_bam_eco,bench_link_words_pct,100
dp_bam_eco,bench_window_end_ns,5417
dp_bam_eco,bench_window_start_ns,1417
dp_bam_eco,cell_area_um2,5751.56
dp_bam_eco,core_area_um2,20451.2
dp_bam_eco,die_area_um2,21082.3
dp_bam_eco,excepted_endpoints,12719
dp_bam_eco,exceptions,21
dp_bam_eco,hold_slack_ns,0.009943
dp_bam_eco,max_delays_ns,13.8
dp_bam_eco,period_ns,1
dp_bam_eco,power_mw,42.4728
dp_bam_eco,setup_slack_ns,0.113828
dp_bam_eco,synth_cells,32546
dp_bam_eco,timed_endpoints,35833
dp_bam_eco,wire_length_um,218392
dp_bam_power,bench_link_words_pct,100
dp_bam_power,bench_window_end_ns,5417
dp_bam_power,bench_window_start_ns,1417
dp_bam_power,cell_area_um2,5711.13
dp_bam_power,core_area_um2,20451.2
dp_bam_power,die_area_um2,21082.3
dp_bam_power,excepted_endpoints,12719
dp_bam_power,exceptions,21
dp_bam_power,hold_buffers,743
dp_bam_power,hold_slack_ns,0.009998
dp_bam_power,max_delays_ns,13.8
dp_bam_power,period_ns,1
dp_bam_power,power_mw,42.4341
dp_bam_power,setup_slack_ns,0.054657
dp_bam_power,standard_cell_leakage_mw,0.0116321
dp_bam_power,synth_cells,32546
dp_bam_power,timed_endpoints,35833
dp_bam_power,wire_length_um,218203
