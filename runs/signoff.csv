name,figure,value
amethyst_ni,bench_ack_release_cycles,6
amethyst_ni,bench_eject_flits_per_cycle,2
amethyst_ni,bench_inject_flits_per_cycle,2
amethyst_ni,cell_area_um2,5487.45
amethyst_ni,core_area_um2,221940
amethyst_ni,die_area_um2,221940
amethyst_ni,eject_gbps,271.474
amethyst_ni,excepted_endpoints,128
amethyst_ni,exceptions,4
amethyst_ni,hold_slack_ns,0.015017
amethyst_ni,inject_gbps,271.474
amethyst_ni,period_ns,0.943
amethyst_ni,power_mw,40.0385
amethyst_ni,setup_slack_ns,0.016922
amethyst_ni,synth_cells,17585
amethyst_ni,timed_endpoints,63794
amethyst_ni,wire_length_um,625909
amethyst_ni_eco,bench_ack_release_cycles,6
amethyst_ni_eco,bench_eject_flits_per_cycle,2
amethyst_ni_eco,bench_inject_flits_per_cycle,2
amethyst_ni_eco,cell_area_um2,5094.28
amethyst_ni_eco,core_area_um2,221940
amethyst_ni_eco,die_area_um2,221940
amethyst_ni_eco,eject_gbps,271.474
amethyst_ni_eco,excepted_endpoints,128
amethyst_ni_eco,exceptions,4
amethyst_ni_eco,hold_slack_ns,0.012828
amethyst_ni_eco,inject_gbps,271.474
amethyst_ni_eco,period_ns,0.943
amethyst_ni_eco,power_mw,38.6012
amethyst_ni_eco,setup_slack_ns,0.038532
amethyst_ni_eco,synth_cells,17458
amethyst_ni_eco,timed_endpoints,63514
amethyst_ni_eco,wire_length_um,616420
amethyst_ni_eco2,bench_ack_release_cycles,6
amethyst_ni_eco2,bench_eject_flits_per_cycle,2
amethyst_ni_eco2,bench_inject_flits_per_cycle,2
amethyst_ni_eco2,cell_area_um2,5365.73
amethyst_ni_eco2,core_area_um2,221940
amethyst_ni_eco2,die_area_um2,221940
amethyst_ni_eco2,eject_gbps,271.474
amethyst_ni_eco2,excepted_endpoints,128
amethyst_ni_eco2,exceptions,4
amethyst_ni_eco2,hold_slack_ns,0.01493
amethyst_ni_eco2,inject_gbps,271.474
amethyst_ni_eco2,period_ns,0.943
amethyst_ni_eco2,power_mw,39.7296
amethyst_ni_eco2,setup_slack_ns,0.033885
amethyst_ni_eco2,synth_cells,17397
amethyst_ni_eco2,timed_endpoints,63514
amethyst_ni_eco2,wire_length_um,626381
ni_tile,bench_req_per_cycle,1
ni_tile,bench_store_req_per_cycle,0.5
ni_tile,cell_area_um2,3764.31
ni_tile,core_area_um2,5879.82
ni_tile,die_area_um2,6215.75
ni_tile,excepted_endpoints,0
ni_tile,exceptions,1
ni_tile,hold_slack_ns,0.009274
ni_tile,period_ns,0.943
ni_tile,power_mw,2.9591
ni_tile,setup_slack_ns,0.018679
ni_tile,synth_cells,16408
ni_tile,timed_endpoints,44526
ni_tile,wire_length_um,146284
ni_tile_eco,bench_req_per_cycle,1
ni_tile_eco,bench_store_req_per_cycle,0.5
ni_tile_eco,cell_area_um2,3711.16
ni_tile_eco,core_area_um2,5879.82
ni_tile_eco,die_area_um2,6215.75
ni_tile_eco,excepted_endpoints,0
ni_tile_eco,exceptions,1
ni_tile_eco,hold_slack_ns,0.01041
ni_tile_eco,period_ns,0.943
ni_tile_eco,power_mw,2.91139
ni_tile_eco,setup_slack_ns,0.027207
ni_tile_eco,synth_cells,16265
ni_tile_eco,timed_endpoints,44516
ni_tile_eco,wire_length_um,141972
ni_tile_eco2,bench_req_per_cycle,1
ni_tile_eco2,bench_store_req_per_cycle,0.5
ni_tile_eco2,cell_area_um2,3723.91
ni_tile_eco2,core_area_um2,5879.82
ni_tile_eco2,die_area_um2,6215.75
ni_tile_eco2,excepted_endpoints,0
ni_tile_eco2,exceptions,1
ni_tile_eco2,hold_slack_ns,0.009031
ni_tile_eco2,period_ns,0.943
ni_tile_eco2,power_mw,2.95285
ni_tile_eco2,setup_slack_ns,0.023887
ni_tile_eco2,synth_cells,16230
ni_tile_eco2,timed_endpoints,44516
ni_tile_eco2,wire_length_um,139897
