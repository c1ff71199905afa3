name,figure,value
dp_bam,bench_link_words_pct,100
dp_bam,bench_window_end_ns,5417
dp_bam,bench_window_start_ns,1417
dp_bam,cell_area_um2,5755.69
dp_bam,core_area_um2,20451.2
dp_bam,die_area_um2,21082.3
dp_bam,excepted_endpoints,13071
dp_bam,exceptions,20
dp_bam,hold_slack_ns,0.009756
dp_bam,max_delays_ns,13.8
dp_bam,period_ns,1
dp_bam,power_mw,26.912
dp_bam,setup_slack_ns,0.062427
dp_bam,synth_cells,32731
dp_bam,timed_endpoints,44576
dp_bam,wire_length_um,226007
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
dp_bam_compact,cell_area_um2,5758.88
dp_bam_compact,core_area_um2,16953.6
dp_bam_compact,die_area_um2,17528.7
dp_bam_compact,excepted_endpoints,13071
dp_bam_compact,exceptions,20
dp_bam_compact,hold_slack_ns,0.008971
dp_bam_compact,max_delays_ns,13.8
dp_bam_compact,period_ns,1
dp_bam_compact,power_mw,20.0988
dp_bam_compact,setup_slack_ns,0.065453
dp_bam_compact,synth_cells,32730
dp_bam_compact,timed_endpoints,44496
dp_bam_compact,wire_length_um,227102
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
dp_bam_fast,cell_area_um2,5773.36
dp_bam_fast,core_area_um2,20451.2
dp_bam_fast,die_area_um2,21082.3
dp_bam_fast,excepted_endpoints,13071
dp_bam_fast,exceptions,20
dp_bam_fast,hold_slack_ns,0.010377
dp_bam_fast,max_delays_ns,13.466
dp_bam_fast,period_ns,0.833
dp_bam_fast,power_mw,29.0372
dp_bam_fast,setup_slack_ns,0.040404
dp_bam_fast,synth_cells,32903
dp_bam_fast,timed_endpoints,44576
dp_bam_fast,wire_length_um,228126
dp_bam_wide,bench_link_words_pct,100
dp_bam_wide,bench_window_end_ns,5417
dp_bam_wide,bench_window_start_ns,1417
dp_bam_wide,cell_area_um2,5740.64
dp_bam_wide,core_area_um2,20451.2
dp_bam_wide,die_area_um2,21082.3
dp_bam_wide,excepted_endpoints,13071
dp_bam_wide,exceptions,20
dp_bam_wide,hold_slack_ns,0.009939
dp_bam_wide,max_delays_ns,13.8
dp_bam_wide,period_ns,1
dp_bam_wide,power_mw,20.1971
dp_bam_wide,setup_slack_ns,0.060069
dp_bam_wide,synth_cells,32730
dp_bam_wide,timed_endpoints,44496
dp_bam_wide,wire_length_um,243597
