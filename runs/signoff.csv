name,figure,value
lpa_lane,bench_cycles,6660
lpa_lane,bench_drain_cycles,256
lpa_lane,bench_fragments_per_kcycle,2000
lpa_lane,cell_area_um2,237650
lpa_lane,core_area_um2,404388
lpa_lane,die_area_um2,413602
lpa_lane,excepted_endpoints,16
lpa_lane,exceptions,4
lpa_lane,hold_slack_ns,0.00846
lpa_lane,period_ns,9.615
lpa_lane,power_mw,10.8895
lpa_lane,setup_slack_ns,0.369057
lpa_lane,synth_cells,15200
lpa_lane,timed_endpoints,18952
lpa_lane,wire_length_um,811239
lpa_top,bench_cycles,6660
lpa_top,bench_drain_cycles,256
lpa_top,bench_fragments_per_kcycle,2000
lpa_top,bench_mbist_cycles,5344
lpa_top,cell_area_um2,282637
lpa_top,core_area_um2,5.70648e+06
lpa_top,die_area_um2,5.73447e+06
lpa_top,excepted_endpoints,777
lpa_top,exceptions,28
lpa_top,hold_slack_ns,0.052286
lpa_top,max_delays_ns,69.615
lpa_top,period_ns,9.615
lpa_top,power_mw,189.674
lpa_top,setup_slack_ns,0.523372
lpa_top,synth_cells,12377
lpa_top,timed_endpoints,53015
lpa_top,wire_length_um,2.46542e+06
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
