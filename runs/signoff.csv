name,figure,value
needlefish_na,bench_cycles,9597
needlefish_na,bench_drain_data_edge,3
needlefish_na,bench_first_word_edge,7
needlefish_na,bench_landing_words_per_cycle,4
needlefish_na,bench_landing_words_per_cycle_random,3.5212
needlefish_na,bench_oneword_short_words_per_cycle,4
needlefish_na,bench_oneword_words_per_cycle,4
needlefish_na,bench_oneword_words_per_cycle_bank,1
needlefish_na,bench_window_cycles,4683
needlefish_na,cell_area_um2,1.69232e+06
needlefish_na,core_area_um2,5.39526e+06
needlefish_na,die_area_um2,5.63869e+06
needlefish_na,excepted_endpoints,2126
needlefish_na,exceptions,8
needlefish_na,hold_slack_ns,0.072857
needlefish_na,max_delays_ns,8
needlefish_na,period_ns,8
needlefish_na,power_mw,38.2616
needlefish_na,setup_slack_ns,0.099347
needlefish_na,synth_cells,93648
needlefish_na,timed_endpoints,54137
needlefish_na,wire_length_um,6.96958e+06
needlefish_na_compact,bench_cycles,9597
needlefish_na_compact,bench_drain_data_edge,3
needlefish_na_compact,bench_first_word_edge,7
needlefish_na_compact,bench_landing_words_per_cycle,4
needlefish_na_compact,bench_landing_words_per_cycle_random,3.5212
needlefish_na_compact,bench_oneword_short_words_per_cycle,4
needlefish_na_compact,bench_oneword_words_per_cycle,4
needlefish_na_compact,bench_oneword_words_per_cycle_bank,1
needlefish_na_compact,bench_window_cycles,4683
needlefish_na_compact,cell_area_um2,1.7478e+06
needlefish_na_compact,core_area_um2,4.76338e+06
needlefish_na_compact,die_area_um2,4.99293e+06
needlefish_na_compact,excepted_endpoints,2126
needlefish_na_compact,exceptions,8
needlefish_na_compact,hold_slack_ns,0.035209
needlefish_na_compact,max_delays_ns,8
needlefish_na_compact,period_ns,8
needlefish_na_compact,power_mw,38.4119
needlefish_na_compact,setup_slack_ns,0.254906
needlefish_na_compact,synth_cells,93648
needlefish_na_compact,timed_endpoints,54137
needlefish_na_compact,wire_length_um,6.68956e+06
needlefish_na_eco,bench_cycles,9597
needlefish_na_eco,bench_drain_data_edge,3
needlefish_na_eco,bench_first_word_edge,7
needlefish_na_eco,bench_landing_words_per_cycle,4
needlefish_na_eco,bench_landing_words_per_cycle_random,3.5212
needlefish_na_eco,bench_oneword_short_words_per_cycle,4
needlefish_na_eco,bench_oneword_words_per_cycle,4
needlefish_na_eco,bench_oneword_words_per_cycle_bank,1
needlefish_na_eco,bench_window_cycles,4683
needlefish_na_eco,cell_area_um2,1.693e+06
needlefish_na_eco,cells_changed,167
needlefish_na_eco,core_area_um2,5.39526e+06
needlefish_na_eco,die_area_um2,5.63869e+06
needlefish_na_eco,excepted_endpoints,2126
needlefish_na_eco,exceptions,8
needlefish_na_eco,hold_slack_ns,0.052857
needlefish_na_eco,max_delays_ns,8
needlefish_na_eco,period_ns,8
needlefish_na_eco,power_mw,38.2624
needlefish_na_eco,setup_slack_ns,0.10091
needlefish_na_eco,synth_cells,93648
needlefish_na_eco,timed_endpoints,54137
needlefish_na_eco,wire_length_um,6.96987e+06
needlefish_na_fifth,bench_cycles,9601
needlefish_na_fifth,bench_drain_data_edge,3
needlefish_na_fifth,bench_first_word_edge,7
needlefish_na_fifth,bench_landing_words_per_cycle,4
needlefish_na_fifth,bench_landing_words_per_cycle_random,3.5212
needlefish_na_fifth,bench_oneword_short_words_per_cycle,4
needlefish_na_fifth,bench_oneword_words_per_cycle,4
needlefish_na_fifth,bench_oneword_words_per_cycle_bank,1
needlefish_na_fifth,bench_window_cycles,4683
needlefish_na_fifth,cell_area_um2,1.72276e+06
needlefish_na_fifth,cells_changed,0
needlefish_na_fifth,core_area_um2,5.39526e+06
needlefish_na_fifth,die_area_um2,5.63869e+06
needlefish_na_fifth,excepted_endpoints,2200
needlefish_na_fifth,exceptions,8
needlefish_na_fifth,hold_slack_ns,0.016194
needlefish_na_fifth,max_delays_ns,8
needlefish_na_fifth,period_ns,8
needlefish_na_fifth,power_mw,39.6237
needlefish_na_fifth,setup_slack_ns,0.156426
needlefish_na_fifth,synth_cells,93564
needlefish_na_fifth,timed_endpoints,54447
needlefish_na_fifth,wire_length_um,7.04418e+06
needlefish_na_fourth,bench_cycles,9601
needlefish_na_fourth,bench_drain_data_edge,3
needlefish_na_fourth,bench_first_word_edge,7
needlefish_na_fourth,bench_landing_words_per_cycle,4
needlefish_na_fourth,bench_landing_words_per_cycle_random,3.5212
needlefish_na_fourth,bench_oneword_short_words_per_cycle,4
needlefish_na_fourth,bench_oneword_words_per_cycle,4
needlefish_na_fourth,bench_oneword_words_per_cycle_bank,1
needlefish_na_fourth,bench_window_cycles,4683
needlefish_na_fourth,cell_area_um2,1.72276e+06
needlefish_na_fourth,cells_changed,2256
needlefish_na_fourth,core_area_um2,5.39526e+06
needlefish_na_fourth,die_area_um2,5.63869e+06
needlefish_na_fourth,excepted_endpoints,2200
needlefish_na_fourth,exceptions,8
needlefish_na_fourth,hold_slack_ns,0.016194
needlefish_na_fourth,max_delays_ns,8
needlefish_na_fourth,period_ns,8
needlefish_na_fourth,power_mw,39.6234
needlefish_na_fourth,setup_slack_ns,0.156426
needlefish_na_fourth,synth_cells,93560
needlefish_na_fourth,timed_endpoints,54443
needlefish_na_fourth,wire_length_um,7.04251e+06
needlefish_na_lp,bench_cycles,9601
needlefish_na_lp,bench_drain_data_edge,3
needlefish_na_lp,bench_first_word_edge,7
needlefish_na_lp,bench_landing_words_per_cycle,4
needlefish_na_lp,bench_landing_words_per_cycle_random,3.5212
needlefish_na_lp,bench_oneword_short_words_per_cycle,4
needlefish_na_lp,bench_oneword_words_per_cycle,4
needlefish_na_lp,bench_oneword_words_per_cycle_bank,1
needlefish_na_lp,bench_window_cycles,4683
needlefish_na_lp,cell_area_um2,1.7726e+06
needlefish_na_lp,core_area_um2,5.39526e+06
needlefish_na_lp,die_area_um2,5.63869e+06
needlefish_na_lp,excepted_endpoints,2330
needlefish_na_lp,exceptions,8
needlefish_na_lp,hold_slack_ns,0.076374
needlefish_na_lp,max_delays_ns,8
needlefish_na_lp,period_ns,8
needlefish_na_lp,power_mw,33.4119
needlefish_na_lp,setup_slack_ns,0.122363
needlefish_na_lp,synth_cells,94404
needlefish_na_lp,timed_endpoints,54785
needlefish_na_lp,wire_length_um,7.101e+06
needlefish_na_third,bench_cycles,9601
needlefish_na_third,bench_drain_data_edge,3
needlefish_na_third,bench_first_word_edge,7
needlefish_na_third,bench_landing_words_per_cycle,4
needlefish_na_third,bench_landing_words_per_cycle_random,3.5212
needlefish_na_third,bench_oneword_short_words_per_cycle,4
needlefish_na_third,bench_oneword_words_per_cycle,4
needlefish_na_third,bench_oneword_words_per_cycle_bank,1
needlefish_na_third,bench_window_cycles,4683
needlefish_na_third,cell_area_um2,1.69542e+06
needlefish_na_third,cells_changed,243
needlefish_na_third,core_area_um2,5.39526e+06
needlefish_na_third,die_area_um2,5.63869e+06
needlefish_na_third,excepted_endpoints,2158
needlefish_na_third,exceptions,8
needlefish_na_third,hold_slack_ns,0.052857
needlefish_na_third,max_delays_ns,8
needlefish_na_third,period_ns,8
needlefish_na_third,power_mw,38.4374
needlefish_na_third,setup_slack_ns,0.170064
needlefish_na_third,synth_cells,93560
needlefish_na_third,timed_endpoints,54233
needlefish_na_third,wire_length_um,7.00218e+06
