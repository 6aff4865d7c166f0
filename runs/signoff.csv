name,figure,value
lpa_lane,bench_cycles,6737
lpa_lane,bench_drain_cycles,256
lpa_lane,bench_fragments_per_kcycle,2000
lpa_lane,cell_area_um2,239116
lpa_lane,core_area_um2,356367
lpa_lane,die_area_um2,365390
lpa_lane,excepted_endpoints,16
lpa_lane,exceptions,4
lpa_lane,hold_slack_ns,0.044874
lpa_lane,period_ns,9.615
lpa_lane,power_mw,10.8294
lpa_lane,setup_slack_ns,0.423934
lpa_lane,synth_cells,15200
lpa_lane,timed_endpoints,18952
lpa_lane,wire_length_um,812415
lpa_top,bench_cycles,6737
lpa_top,bench_drain_cycles,256
lpa_top,bench_fragments_per_kcycle,2000
lpa_top,bench_mbist_cycles,5344
lpa_top,cell_area_um2,289514
lpa_top,core_area_um2,5.47674e+06
lpa_top,die_area_um2,5.50397e+06
lpa_top,excepted_endpoints,769
lpa_top,exceptions,28
lpa_top,hold_slack_ns,0.046688
lpa_top,max_delays_ns,69.615
lpa_top,period_ns,9.615
lpa_top,power_mw,191.733
lpa_top,setup_slack_ns,0.290574
lpa_top,synth_cells,12342
lpa_top,timed_endpoints,53021
lpa_top,wire_length_um,2.57818e+06
lpa_top_eco,bench_cycles,6737
lpa_top_eco,bench_drain_cycles,256
lpa_top_eco,bench_fragments_per_kcycle,2000
lpa_top_eco,bench_mbist_cycles,5344
lpa_top_eco,cell_area_um2,282637
lpa_top_eco,core_area_um2,5.70648e+06
lpa_top_eco,die_area_um2,5.73447e+06
lpa_top_eco,excepted_endpoints,777
lpa_top_eco,exceptions,28
lpa_top_eco,hold_slack_ns,0.052286
lpa_top_eco,max_delays_ns,69.615
lpa_top_eco,period_ns,9.615
lpa_top_eco,power_mw,189.649
lpa_top_eco,setup_slack_ns,0.526299
lpa_top_eco,synth_cells,12416
lpa_top_eco,timed_endpoints,53019
lpa_top_eco,wire_length_um,2.46979e+06
