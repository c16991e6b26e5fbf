name,figure,value
eid_tile,bench_crossing_interval_cycles,26
eid_tile,bench_engines,4
eid_tile,bench_latency_cycles,48
eid_tile,cell_area_um2,3806.63
eid_tile,core_area_um2,5903.33
eid_tile,die_area_um2,6078.93
eid_tile,excepted_endpoints,0
eid_tile,exceptions,2
eid_tile,hold_slack_ns,0.01182
eid_tile,period_ns,0.941
eid_tile,power_mw,6.08654
eid_tile,setup_slack_ns,0.020139
eid_tile,synth_cells,19332
eid_tile,timed_endpoints,19720
eid_tile,wire_length_um,131863
eid_top,bench_crossing_interval_cycles,26
eid_top,bench_engines,4
eid_top,bench_latency_cycles,48
eid_top,cell_area_um2,9386.06
eid_top,core_area_um2,133680
eid_top,die_area_um2,134834
eid_top,excepted_endpoints,1532
eid_top,exceptions,18
eid_top,hold_slack_ns,0.007147
eid_top,latency_margin_cycles,4
eid_top,max_delays_ns,10.941
eid_top,period_ns,0.941
eid_top,power_mw,126.191
eid_top,setup_slack_ns,0.007333
eid_top,synth_cells,49747
eid_top,timed_endpoints,38436
eid_top,wire_length_um,1.20501e+06
