name,figure,value
dq_lane,bench_ctu_cycles,6436
dq_lane,bench_decision_latency,18
dq_lane,bench_stream_ctu_cycles,6525
dq_lane,bench_unit_cycles,258.26
dq_lane,cell_area_um2,11653.1
dq_lane,core_area_um2,23713.8
dq_lane,die_area_um2,24015.7
dq_lane,excepted_endpoints,0
dq_lane,exceptions,2
dq_lane,hold_slack_ns,-0.079026
dq_lane,period_ns,1.25
dq_lane,power_mw,38.1004
dq_lane,setup_slack_ns,-0.135913
dq_lane,synth_cells,73643
dq_lane,timed_endpoints,37876
dq_lane,wire_length_um,471959
