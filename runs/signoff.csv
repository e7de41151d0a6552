name,figure,value
pastor_corr,cell_area_um2,223154
pastor_corr,core_area_um2,457301
pastor_corr,die_area_um2,471890
pastor_corr,excepted_endpoints,0
pastor_corr,exceptions,5
pastor_corr,hold_slack_ns,0.051487
pastor_corr,period_ns,13.333
pastor_corr,power_mw,28.5684
pastor_corr,setup_slack_ns,0.505683
pastor_corr,synth_cells,26900
pastor_corr,timed_endpoints,10590
pastor_corr,wire_length_um,977833
pastor_corr_eco,cell_area_um2,226876
pastor_corr_eco,core_area_um2,457301
pastor_corr_eco,die_area_um2,471890
pastor_corr_eco,excepted_endpoints,0
pastor_corr_eco,exceptions,5
pastor_corr_eco,hold_slack_ns,0.03177
pastor_corr_eco,instances_changed,589
pastor_corr_eco,period_ns,13.333
pastor_corr_eco,power_mw,29.1618
pastor_corr_eco,setup_slack_ns,0.610541
pastor_corr_eco,synth_cells,27160
pastor_corr_eco,timed_endpoints,10716
pastor_corr_eco,wire_length_um,1.01171e+06
pastor_trg,bench_latency_cycles,13
pastor_trg,bench_scores_per_cycle,4
pastor_trg,cell_area_um2,402733
pastor_trg,core_area_um2,5.46347e+06
pastor_trg,die_area_um2,5.56203e+06
pastor_trg,excepted_endpoints,366
pastor_trg,exceptions,12
pastor_trg,hold_slack_ns,0.012096
pastor_trg,max_delays_ns,13.333
pastor_trg,period_ns,13.333
pastor_trg,power_mw,200.36
pastor_trg,setup_slack_ns,0.412717
pastor_trg,synth_cells,43394
pastor_trg,timed_endpoints,16220
pastor_trg,wire_length_um,3.01664e+06
pastor_trg_eco,bench_latency_cycles,13
pastor_trg_eco,bench_scores_per_cycle,4
pastor_trg_eco,cell_area_um2,404629
pastor_trg_eco,core_area_um2,5.46347e+06
pastor_trg_eco,die_area_um2,5.56203e+06
pastor_trg_eco,excepted_endpoints,382
pastor_trg_eco,exceptions,12
pastor_trg_eco,hold_slack_ns,0.015359
pastor_trg_eco,instances_changed,250
pastor_trg_eco,max_delays_ns,13.333
pastor_trg_eco,period_ns,13.333
pastor_trg_eco,power_mw,202.864
pastor_trg_eco,setup_slack_ns,-5.11541
pastor_trg_eco,synth_cells,43488
pastor_trg_eco,timed_endpoints,16337
pastor_trg_eco,wire_length_um,3.09758e+06
