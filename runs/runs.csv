run,level,stage,synth_cells,placed_instances,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
tile_place_1,ni_tile,placement,13908,,,-53.8,-3345.1,,not routed,not routed,,ni_tile_place_1.rst
tile_place_2,ni_tile,placement,13847,,,-44.3,-1274.9,,not routed,not routed,,ni_tile_place_1.rst
tile_place_3,ni_tile,placement,16062,18560,60.2,-27.4,-748.7,1.3,not routed,not routed,3467,ni_tile_place_3.rst
tile_place_4,ni_tile,placement,16536,19118,60.0,-75.5,-5166.4,0.7,not routed,not routed,3520,ni_tile_place_4.rst
tile_place_4_repair,ni_tile,placement with repair_timing,16536,,,30.0,0.0,,not routed,not routed,,ni_tile_place_4.rst
tile_place_5,ni_tile,placement,16536,19118,60.0,-74.6,-5039.2,0.7,not routed,not routed,3520,ni_tile_grid_1.rst
tile_place_6,ni_tile,placement,16536,,60.0,-53.5,-3320.9,,not routed,not routed,3520,ni_tile_place_6.rst
tile_trial_1,ni_tile,placement (trial RTL),16427,,,1.2,0.0,,not routed,not routed,,ni_tile_trial_1.rst
top_place_1,amethyst_ni,placement (tile stand-in),22443,,,-133.9,-538,,not routed,not routed,,amethyst_ni_place_scan.rst
top_place_2,amethyst_ni,placement (tile stand-in),22443,,,-384.1,-3499,,not routed,not routed,,amethyst_ni_place_scan.rst
top_place_3,amethyst_ni,placement (tile stand-in),22443,,,-53.4,-106,,not routed,not routed,,amethyst_ni_place_scan.rst
top_place_4,amethyst_ni,placement (tile stand-in),22443,,,33.7,0,,not routed,not routed,,amethyst_ni_place_scan.rst
top_place_5,amethyst_ni,placement,22443,,,-183.2,-699,,not routed,not routed,,amethyst_ni_place_tile_view.rst
top_place_6,amethyst_ni,placement,22443,,,92.3,0,,not routed,not routed,,amethyst_ni_place_tile_view.rst
top_place_7,amethyst_ni,placement,22865,,,70.5,0,,not routed,not routed,,amethyst_ni_place_tile_view.rst
top_place_8,amethyst_ni,placement,22865,31012,56.4,84.6,0,,trial route 124 tracks,not routed,86668,amethyst_ni_link_margin.rst
top_place_9,amethyst_ni,placement,17332,24778,54.8,102.7,0,,trial route 64 tracks,not routed,86668,amethyst_ni_trim.rst
tile_place_7,ni_tile,placement,16459,19114,60.1,14.0,0.0,,not routed,not routed,3360,ni_tile_place_7.rst
top_place_10,amethyst_ni,placement (tile placed views),17332,24970,56.2,124.9,0.0,,trial route 80 tracks,not routed,96927,amethyst_ni_tile_views.rst
tile_route_1,ni_tile,routed (sign-off figures),16459,22419,67.1,27.7,0.0,7.9,0,0,3915,ni_tile_route_1.rst
top_cts_1,amethyst_ni,clock tree,17344,,,54.0,0.0,10.0,not routed,not routed,,amethyst_ni_route_1.rst
top_grt_1,amethyst_ni,global route,17344,,,32.2,0.0,10.0,0 edges short of tracks,not routed,,amethyst_ni_route_1.rst
top_route_1,amethyst_ni,routed (sign-off timing),17344,25066,56.3,26.2,0.0,9.3,0,0 (router),96927,amethyst_ni_route_1.rst
tile_signoff_2,ni_tile,routed (sign-off figures),16459,22419,67.1,27.7,0.0,7.9,0,0,3915,ni_tile_signoff_2.rst
top_signoff_1,amethyst_ni,routed (sign-off figures),17336,25066,56.3,26.2,0.0,9.3,0,0 (sign-off drc),96927,amethyst_ni_signoff_1.rst
release_2_tile,ni_tile,routed (sign-off figures),16691,22306,66.3,21.7,0.0,6.6,0,0,3897,release_2.rst
top_hold_e0,amethyst_ni,routed (sign-off slack),17320,,,met,0.0,-9.0,0,not run,,amethyst_ni_core_hold.rst
top_hold_e1,amethyst_ni,routed (sign-off slack),17320,,,-19.9,,-10.6,0,not run,,amethyst_ni_core_hold.rst
top_hold_e2,amethyst_ni,routed (sign-off slack),17320,,,-81.6,,-33.3,0,not run,,amethyst_ni_core_hold.rst
top_hold_e3,amethyst_ni,routed (sign-off slack),17320,,,18.5,0.0,-2.5,0,not run,,amethyst_ni_core_hold.rst
top_hold_e4,amethyst_ni,routed (sign-off slack),17320,,,13.3,0.0,-3.8,0,not run,,amethyst_ni_core_hold.rst
top_hold_e6,amethyst_ni,routed (sign-off slack),17320,,,15.4,0.0,6.2,0,not run,,amethyst_ni_core_hold.rst
release_2_top,amethyst_ni,routed (sign-off figures),17312,39555,,15.4,0.0,6.2,0,0 (sign-off drc),96927,release_2.rst
top_e7,amethyst_ni,routed (sign-off slack),17312,,,12.5,0.0,7.7,0,not run,,amethyst_ni_closure_1.rst
top_e9,amethyst_ni,routed and ECO (sign-off slack),17312,,,20.2,0.0,13.7,0,not run,,amethyst_ni_closure_1.rst
tile_eco_1,ni_tile,routed and ECO (sign-off figures),16691,23500,,21.1,0.0,10.1,0,0,3947,amethyst_ni_closure_1.rst
top_e11,amethyst_ni,routed and ECO (sign-off slack),17312,,,38.4,0.0,14.3,0,not run,,amethyst_ni_closure_1.rst
top_e12,amethyst_ni,routed and ECO with the pad straps (sign-off slack),17312,,,38.6,0.0,14.3,0,not run,,amethyst_ni_ir_pad_straps.rst
ir_fix_0,amethyst_ni,routed and ECO (flow's final report),17312,,,43.5,0.0,14.5,0,0 (router),,amethyst_ni_ir_pad_straps.rst
ir_fix_1,amethyst_ni,routed and ECO with the pad straps (flow's final report),17312,,,43.4,0.0,14.5,0,0 (router),,amethyst_ni_ir_pad_straps.rst
ir_fix_2,amethyst_ni,routed with tile and top clock buffers padded (flow's final report),17312,,,8.8,,,0,0 (router),,amethyst_ni_ir_clock_spacing.rst
ir_fix_3,amethyst_ni,routed with top clock buffers padded at 8 sites (flow's final report),17312,,,61.8,0.0,14.8,0,0 (router),,amethyst_ni_ir_clock_spacing.rst
ir_fix_4,amethyst_ni,routed with top clock buffers padded at 20 sites (flow's final report),17312,,,42.1,0.0,14.3,0,0 (router),,amethyst_ni_ir_clock_spacing.rst
release_3_tile,ni_tile,routed and ECO (sign-off figures),16691,24195,66.3,21.1,0.0,10.1,0,0,3947,release_3.rst
release_3_top,amethyst_ni,routed and ECO (sign-off figures),17321,46127,,38.6,0.0,14.3,0,0 (sign-off drc),5406,release_3.rst
power_rtl_1,ni_tile,routed and ECO with trial 1 RTL (sign-off slack),,,,19.4,0.0,10.9,0,not run,,amethyst_ni_power_rtl.rst
power_rtl_2,ni_tile,routed and ECO with the reviewed RTL (sign-off slack),,23641,,21.0,0.0,10.9,0,not run,,amethyst_ni_power_rtl.rst
power_rtl_2_top,amethyst_ni,routed and ECO with the reviewed RTL (sign-off slack),,47548,,21.9,,-1.8,0,not run,,amethyst_ni_power_rtl.rst
flow_t1,ni_tile,routed and ECO with tree sizing scan by leaf HB cells and derived margins (sign-off slack),16691,20948,,16.4,0.0,6.5,0,not run,,amethyst_ni_hold_and_clock.rst
flow_top2b,amethyst_ni,routed and ECO against flow_t1's views (sign-off slack),17321,41870,,43.7,0.0,14.2,0,not run,,amethyst_ni_hold_and_clock.rst
release_4_tile,ni_tile,routed and ECO (sign-off figures),16352,20718,63.4,25.1,0.0,10.4,0,0,3697,release_4.rst
release_4_top,amethyst_ni,routed and ECO (sign-off figures),17449,41243,,38.5,0.0,12.8,0,0 (sign-off drc),5094,release_4.rst
sizing_base,ni_tile,routed and ECO as release_4 (sign-off slack),16352,20718,,25.1,0.0,10.4,,not run,,amethyst_ni_power_sizing.rst
sizing_v1,ni_tile,routed and ECO with power recovery on 100% of paths at 20 ps (sign-off slack),16352,20712,,25.6,0.0,10.5,,not run,,amethyst_ni_power_sizing.rst
sizing_v2,ni_tile,routed and ECO with power recovery on 100% of paths at 5 ps (sign-off slack),16352,20670,,26.2,0.0,10.4,,not run,,amethyst_ni_power_sizing.rst
release_5_tile,ni_tile,routed and ECO (sign-off figures),16352,20718,63.4,25.1,0.0,10.4,0,0,3697,release_5.rst
release_5_top,amethyst_ni,routed and ECO (sign-off figures),17449,41243,,38.5,0.0,12.8,0,0 (sign-off drc),5094,release_5.rst
eco_tile_1,ni_tile,functional ECO with 8 reset buffers (sign-off figures),16265,20886,,24.9,0.0,10.4,0,0,3711,amethyst_ni_eco_1.rst
eco_tile_2,ni_tile,functional ECO with one reset buffer (sign-off figures),16265,20879,63.6,27.2,0.0,10.4,0,0,3711,amethyst_ni_eco_1.rst
eco_top_1,amethyst_ni,release 1.1's routed top with the ECO tile (sign-off figures),17458,41243,,38.5,0.0,12.8,0,0 (sign-off drc),5094,amethyst_ni_eco_1.rst
release_6_tile,ni_tile,functional ECO on release 1.1's tile (sign-off figures),16265,20879,63.6,27.2,0.0,10.4,0,0,3711,release_6.rst
release_6_top,amethyst_ni,release 1.1's routed top with the ECO tile (sign-off figures),17458,41243,,38.5,0.0,12.8,0,0 (sign-off drc),5094,release_6.rst
r13_tile_1,ni_tile,spare flops on the tree and in the chains (sign-off figures),16265,,,27.4,0.0,10.7,0,not run,3714.5,amethyst_ni_spares_r13.rst
r13_tile_2,ni_tile,spare flops tied off (sign-off figures),16265,21048,63.3,24.6,0.0,9.0,0,0,3723.9,amethyst_ni_spares_r13.rst
r13_tile_b,ni_tile,tile_2 with the tree's skew bound at 30 ps (sign-off slack),16265,,,19.5,0.0,10.7,0,not run,,amethyst_ni_spares_r13.rst
r13_tile_c,ni_tile,tile_2 with leaf clusters of 12 within 25 um (sign-off slack),16265,,,19.0,0.0,7.5,0,not run,,amethyst_ni_spares_r13.rst
r13_top_1,amethyst_ni,first top with tied-off spares before the port reference fix (sign-off figures),17438,,,33.9,0.0,14.9,0,0,5368.2,amethyst_ni_spares_r13.rst
release_7_tile,ni_tile,release 1.3 tile from rtl/ with spares (sign-off figures),16265,21048,63.3,24.6,0.0,9.0,0,0,3723.9,release_7.rst
release_7_top,amethyst_ni,release 1.3 top with spares and the clock balance stage (sign-off figures),17438,43709,,33.9,0.0,14.9,0,0,5365.7,release_7.rst
eco2_tile_trial,ni_tile,ECO 2 trial stage on release 1.3's tile (run 10; sign-off figures),16230,21048,,23.9,0.0,9.0,0,0,3723.9,amethyst_ni_eco2.rst
eco2_top_trial,amethyst_ni,ECO 2 trial stage on release 1.3's top (sign-off frozen; run stopped before its figures),17397,43709,,not recorded,,not recorded,0,not run,,amethyst_ni_eco2.rst
release_8_tile,ni_tile,release 1.4 tile: ECO 2 in metal only on release 1.3's (sign-off figures),16230,21048,,23.9,0.0,9.0,0,0,3723.9,release_8.rst
release_8_top,amethyst_ni,release 1.4 top: ECO 2 in metal only on release 1.3's with the ECO tile (sign-off figures),17397,43709,,33.9,0.0,14.9,0,0,5365.7,release_8.rst
release_9a_tile,ni_tile,release 1.5 trial run on 8b169ca: tile from rtl/ without the clock sizing (sign-off figures),16265,20737,63.5,17.9,0.0,5.5,0,0,,release_9.rst
release_9_tile,ni_tile,release 1.5 tile from rtl/ with the held-back entry fix and the clock sizing (sign-off figures),16265,20866,63.7,19.0,0.0,7.6,0,0,,release_9.rst
release_9_top,amethyst_ni,release 1.5 top from rtl/ with the clock balance stage (sign-off figures),17382,42143,,27.0,0.0,15.5,0,0,,release_9.rst
release16_trial_a,amethyst_ni,release 1.6 trial on the working tree: corner of five slots with the acquire mend (function checks and a layout at main's build; the locked ordering bench failed its capacity check),,,,43.0,0.0,14.8,0,,,amethyst_ni_store_rate.rst
release16_trial_b,amethyst_ni,release 1.6 trial on the working tree: paired store head with the acquire mend (function checks; the locked top bench's reset test stopped on a held ejection port),,,,11.0,0.0,15.0,0,,,amethyst_ni_bench_hold.rst
release_10_tile,ni_tile,release 1.6 tile from rtl/ (sign-off figures),16408,20337,,18.7,0.0,9.3,0,0,3764,release_10.rst
release_10_top,amethyst_ni,release 1.6 top from rtl/ with the clock balance stage (figures read from the sign-off reports; run not complete),,44991,,11.0,0.0,15.0,0,not judged,,release_10.rst
release_11_top_eco,amethyst_ni,release 1.6 top: release_10's routed top through repair passes 2 to 4 (the flow's extraction after pass 3),,,,8.0,0.0,15.3,0,,,release_11.rst
release_11_top,amethyst_ni,release 1.6 top after the repair passes (sign-off figures),17585,45555,,16.9,0.0,15.0,0,0,5487.4,release_11.rst
release_11_tile,ni_tile,release 1.6 tile: release_10's layout signed off again with the tile bench's inj_flit check (sign-off figures),16408,20337,,18.7,0.0,9.3,0,0,3764,release_11.rst
release_12_tile,ni_tile,release 1.6 tile from rtl/ on a clean clone of 7bc9049 (sign-off figures; layout equal to release_10's),16408,20337,,18.7,0.0,9.3,0,0,3764,release_12.rst
release_12_top,amethyst_ni,release 1.6 top from rtl/ on a clean clone of 7bc9049 with the repair stage to convergence (sign-off figures; layout equal to release_11's),17585,45555,,16.9,0.0,15.0,0,0,5487.4,release_12.rst
