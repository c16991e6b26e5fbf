name,figure,value
eid_tile,bench_crossing_interval_cycles,26
eid_tile,bench_engines,4
eid_tile,bench_latency_cycles,48
eid_tile,cell_area_um2,3798.06
eid_tile,core_area_um2,5856.79
eid_tile,die_area_um2,6031.75
eid_tile,excepted_endpoints,0
eid_tile,exceptions,2
eid_tile,hold_slack_ns,0.001931
eid_tile,period_ns,0.941
eid_tile,power_mw,6.38653
eid_tile,setup_slack_ns,0.151927
eid_tile,synth_cells,19083
eid_tile,timed_endpoints,19720
eid_tile,wire_length_um,139234
