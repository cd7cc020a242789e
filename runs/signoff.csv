name,figure,value
ranging_detector,bench_report_latency,6522
ranging_detector,cell_area_um2,363101
ranging_detector,core_area_um2,6.10396e+06
ranging_detector,die_area_um2,6.29108e+06
ranging_detector,excepted_endpoints,695
ranging_detector,exceptions,8
ranging_detector,hold_slack_ns,0.103912
ranging_detector,max_delays_ns,76.621
ranging_detector,period_ns,12.207
ranging_detector,power_mw,113.074
ranging_detector,setup_slack_ns,0.94964
ranging_detector,synth_cells,28925
ranging_detector,timed_endpoints,21373
ranging_detector,wire_length_um,2.29341e+06
ranging_detector_compact,bench_report_latency,6522
ranging_detector_compact,cell_area_um2,369491
ranging_detector_compact,core_area_um2,4.99345e+06
ranging_detector_compact,die_area_um2,5.16115e+06
ranging_detector_compact,excepted_endpoints,709
ranging_detector_compact,exceptions,8
ranging_detector_compact,hold_slack_ns,0.109646
ranging_detector_compact,max_delays_ns,76.621
ranging_detector_compact,period_ns,12.207
ranging_detector_compact,power_mw,113.877
ranging_detector_compact,setup_slack_ns,0.571699
ranging_detector_compact,synth_cells,29226
ranging_detector_compact,timed_endpoints,21402
ranging_detector_compact,wire_length_um,2.55559e+06
ranging_detector_fast,bench_report_latency,6438
ranging_detector_fast,cell_area_um2,467359
ranging_detector_fast,core_area_um2,6.10396e+06
ranging_detector_fast,die_area_um2,6.29108e+06
ranging_detector_fast,excepted_endpoints,737
ranging_detector_fast,exceptions,8
ranging_detector_fast,hold_slack_ns,0.088193
ranging_detector_fast,max_delays_ns,69.295
ranging_detector_fast,period_ns,9.765
ranging_detector_fast,power_mw,147.795
ranging_detector_fast,setup_slack_ns,0.220314
ranging_detector_fast,synth_cells,34109
ranging_detector_fast,timed_endpoints,29116
ranging_detector_fast,wire_length_um,2.7444e+06
ranging_detector_low_power,bench_report_latency,6522
ranging_detector_low_power,cell_area_um2,373750
ranging_detector_low_power,core_area_um2,6.10396e+06
ranging_detector_low_power,die_area_um2,6.29108e+06
ranging_detector_low_power,excepted_endpoints,743
ranging_detector_low_power,exceptions,8
ranging_detector_low_power,hold_slack_ns,0.090701
ranging_detector_low_power,liberty_power_mw,38.0987
ranging_detector_low_power,max_delays_ns,76.621
ranging_detector_low_power,period_ns,12.207
ranging_detector_low_power,power_mw,89.0987
ranging_detector_low_power,setup_slack_ns,1.1129
ranging_detector_low_power,synth_cells,29639
ranging_detector_low_power,timed_endpoints,21549
ranging_detector_low_power,wire_length_um,2.37602e+06
ranging_detector_revb,bench_report_latency,6522
ranging_detector_revb,cell_area_um2,364473
ranging_detector_revb,core_area_um2,6.10396e+06
ranging_detector_revb,die_area_um2,6.29108e+06
ranging_detector_revb,eco_cells_changed,195
ranging_detector_revb,excepted_endpoints,697
ranging_detector_revb,exceptions,8
ranging_detector_revb,hold_slack_ns,0.103704
ranging_detector_revb,max_delays_ns,76.621
ranging_detector_revb,period_ns,12.207
ranging_detector_revb,power_mw,113.083
ranging_detector_revb,setup_slack_ns,0.939567
ranging_detector_revb,synth_cells,29197
ranging_detector_revb,timed_endpoints,21381
ranging_detector_revb,wire_length_um,2.30896e+06
ranging_detector_revc,bench_report_latency,6522
ranging_detector_revc,cell_area_um2,363978
ranging_detector_revc,core_area_um2,6.10396e+06
ranging_detector_revc,die_area_um2,6.29108e+06
ranging_detector_revc,excepted_endpoints,707
ranging_detector_revc,exceptions,8
ranging_detector_revc,hold_slack_ns,0.097166
ranging_detector_revc,max_delays_ns,76.621
ranging_detector_revc,period_ns,12.207
ranging_detector_revc,power_mw,113.285
ranging_detector_revc,setup_slack_ns,1.26553
ranging_detector_revc,synth_cells,29174
ranging_detector_revc,timed_endpoints,21401
ranging_detector_revc,wire_length_um,2.29211e+06
