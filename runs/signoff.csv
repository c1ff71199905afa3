name,figure,value
dp_bam,bench_link_words_pct,100
dp_bam,bench_window_end_ns,5417
dp_bam,bench_window_start_ns,1417
dp_bam_bank,bench_link_words_pct,100
dp_bam_bank,bench_window_end_ns,5417
dp_bam_bank,bench_window_start_ns,1417
dp_bam_bank,cell_area_um2,5752.73
dp_bam_bank,core_area_um2,20451.2
dp_bam_bank,die_area_um2,21082.3
dp_bam_bank,excepted_endpoints,12719
dp_bam_bank,exceptions,21
dp_bam_bank,hold_slack_ns,0.009998
dp_bam_bank,max_delays_ns,13.8
dp_bam_bank,period_ns,1
dp_bam_bank,power_mw,26.8144
dp_bam_bank,setup_slack_ns,0.11264
dp_bam_bank,synth_cells,33278
dp_bam_bank,timed_endpoints,35841
dp_bam_bank,wire_length_um,218722
dp_bam_compact,bench_link_words_pct,100
dp_bam_compact,bench_window_end_ns,5417
dp_bam_compact,bench_window_start_ns,1417
dp_bam_compact,cell_area_um2,5728.82
dp_bam_compact,core_area_um2,16953.6
dp_bam_compact,die_area_um2,17528.7
dp_bam_compact,excepted_endpoints,12719
dp_bam_compact,exceptions,21
dp_bam_compact,hold_slack_ns,0.005403
dp_bam_compact,max_delays_ns,13.8
dp_bam_compact,period_ns,1
dp_bam_compact,power_mw,19.9552
dp_bam_compact,setup_slack_ns,0.081138
dp_bam_compact,synth_cells,32605
dp_bam_compact,timed_endpoints,35761
dp_bam_compact,wire_length_um,216770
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
dp_bam_fast,bench_link_words_pct,100
dp_bam_fast,bench_window_end_ns,5349
dp_bam_fast,bench_window_start_ns,1349
dp_bam_fast,cell_area_um2,5741.31
dp_bam_fast,core_area_um2,20451.2
dp_bam_fast,die_area_um2,21082.3
dp_bam_fast,excepted_endpoints,12719
dp_bam_fast,exceptions,21
dp_bam_fast,hold_slack_ns,0.009883
dp_bam_fast,max_delays_ns,13.466
dp_bam_fast,period_ns,0.833
dp_bam_fast,power_mw,29.2939
dp_bam_fast,setup_slack_ns,0.035069
dp_bam_fast,synth_cells,32605
dp_bam_fast,timed_endpoints,35841
dp_bam_fast,wire_length_um,221971
dp_bam_wide,bench_link_words_pct,100
dp_bam_wide,bench_window_end_ns,5417
dp_bam_wide,bench_window_start_ns,1417
dp_bam_wide,cell_area_um2,5723.41
dp_bam_wide,core_area_um2,20451.2
dp_bam_wide,die_area_um2,21082.3
dp_bam_wide,excepted_endpoints,12719
dp_bam_wide,exceptions,21
dp_bam_wide,hold_slack_ns,0.009155
dp_bam_wide,max_delays_ns,13.8
dp_bam_wide,period_ns,1
dp_bam_wide,power_mw,19.9827
dp_bam_wide,setup_slack_ns,0.073254
dp_bam_wide,synth_cells,32605
dp_bam_wide,timed_endpoints,35761
dp_bam_wide,wire_length_um,239634
