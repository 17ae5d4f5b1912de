name,figure,value
ni_tile,bench_req_per_cycle,1
ni_tile,bench_store_req_per_cycle,0.5
ni_tile,cell_area_um2,3915.43
ni_tile,core_area_um2,5879.82
ni_tile,die_area_um2,6215.75
ni_tile,excepted_endpoints,0
ni_tile,exceptions,1
ni_tile,hold_slack_ns,0.007865
ni_tile,period_ns,0.943
ni_tile,power_mw,6.44536
ni_tile,setup_slack_ns,0.027686
ni_tile,synth_cells,16459
ni_tile,timed_endpoints,44336
ni_tile,wire_length_um,121415
