name,figure,value
ranging_detector,bench_report_latency,6522
ranging_detector,cell_area_um2,365780
ranging_detector,core_area_um2,6.10396e+06
ranging_detector,die_area_um2,6.29108e+06
ranging_detector,excepted_endpoints,697
ranging_detector,exceptions,8
ranging_detector,hold_slack_ns,0.048808
ranging_detector,max_delays_ns,76.621
ranging_detector,period_ns,12.207
ranging_detector,power_mw,114.922
ranging_detector,setup_slack_ns,0.880467
ranging_detector,synth_cells,28796
ranging_detector,timed_endpoints,21096
ranging_detector,wire_length_um,2.75108e+06
ranging_detector_revb,bench_report_latency,6522
ranging_detector_revb,cell_area_um2,367297
ranging_detector_revb,core_area_um2,6.10396e+06
ranging_detector_revb,die_area_um2,6.29108e+06
ranging_detector_revb,eco_cells_changed,216
ranging_detector_revb,excepted_endpoints,699
ranging_detector_revb,exceptions,8
ranging_detector_revb,hold_slack_ns,0.048863
ranging_detector_revb,max_delays_ns,76.621
ranging_detector_revb,period_ns,12.207
ranging_detector_revb,power_mw,114.936
ranging_detector_revb,setup_slack_ns,0.828329
ranging_detector_revb,synth_cells,28833
ranging_detector_revb,timed_endpoints,21104
ranging_detector_revb,wire_length_um,2.77754e+06
