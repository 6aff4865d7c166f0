name,figure,value
lpa_lane,bench_cycles,6660
lpa_lane,bench_drain_cycles,256
lpa_lane,bench_fragments_per_kcycle,2000
lpa_lane,cell_area_um2,236400
lpa_lane,core_area_um2,356367
lpa_lane,die_area_um2,365390
lpa_lane,excepted_endpoints,16
lpa_lane,exceptions,4
lpa_lane,hold_slack_ns,0.079677
lpa_lane,period_ns,9.615
lpa_lane,power_mw,23.8488
lpa_lane,setup_slack_ns,0.342075
lpa_lane,synth_cells,15333
lpa_lane,timed_endpoints,18807
lpa_lane,wire_length_um,800448
