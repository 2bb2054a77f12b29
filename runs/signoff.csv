name,figure,value
cartmel_ofe,bench_cycles,51328
cartmel_ofe,bench_lane_mevents_min_per_s,666.5
cartmel_ofe,bench_lane_mevents_per_s,666.6
cartmel_ofe,bench_pan_lane_mevents_per_s,666.6
cartmel_ofe,bench_random_mevents_per_s,606.8
cartmel_ofe,cell_area_um2,3080.04
cartmel_ofe,core_area_um2,95732.9
cartmel_ofe,die_area_um2,95732.9
cartmel_ofe,die_aspect,5.99573
cartmel_ofe,excepted_endpoints,862
cartmel_ofe,exceptions,30
cartmel_ofe,hold_slack_ns,0.009285
cartmel_ofe,max_delays_ns,16
cartmel_ofe,period_ns,1
cartmel_ofe,power_mw,195.331
cartmel_ofe,setup_slack_ns,0.014816
cartmel_ofe,synth_cells,15434
cartmel_ofe,timed_endpoints,26762
cartmel_ofe,wire_length_um,175035
cartmel_ofe_eco,bench_cycles,51328
cartmel_ofe_eco,bench_lane_mevents_min_per_s,666.5
cartmel_ofe_eco,bench_lane_mevents_per_s,666.6
cartmel_ofe_eco,bench_pan_lane_mevents_per_s,666.6
cartmel_ofe_eco,bench_random_mevents_per_s,606.8
cartmel_ofe_eco,cell_area_um2,3087.01
cartmel_ofe_eco,core_area_um2,95732.9
cartmel_ofe_eco,die_area_um2,95732.9
cartmel_ofe_eco,die_aspect,5.99573
cartmel_ofe_eco,excepted_endpoints,814
cartmel_ofe_eco,exceptions,30
cartmel_ofe_eco,hold_slack_ns,0.008687
cartmel_ofe_eco,max_delays_ns,16
cartmel_ofe_eco,period_ns,1
cartmel_ofe_eco,power_mw,195.445
cartmel_ofe_eco,setup_slack_ns,0.017717
cartmel_ofe_eco,synth_cells,15280
cartmel_ofe_eco,timed_endpoints,26705
cartmel_ofe_eco,wire_length_um,176849
ofe_hist,bench_cycles,51328
ofe_hist,bench_lane_mevents_min_per_s,666.5
ofe_hist,bench_lane_mevents_per_s,666.6
ofe_hist,bench_pan_lane_mevents_per_s,666.6
ofe_hist,bench_random_mevents_per_s,606.8
ofe_hist,cell_area_um2,4452.57
ofe_hist,core_area_um2,19837.4
ofe_hist,die_area_um2,19837.4
ofe_hist,excepted_endpoints,0
ofe_hist,exceptions,6
ofe_hist,hold_slack_ns,0.010558
ofe_hist,period_ns,1
ofe_hist,power_mw,54.4628
ofe_hist,setup_slack_ns,0.038023
ofe_hist,synth_cells,24533
ofe_hist,timed_endpoints,40656
ofe_hist,wire_length_um,265927
ofe_lane,bench_cycles,51328
ofe_lane,bench_lane_mevents_min_per_s,666.5
ofe_lane,bench_lane_mevents_per_s,666.6
ofe_lane,bench_pan_lane_mevents_per_s,666.6
ofe_lane,bench_random_mevents_per_s,606.8
ofe_lane,cell_area_um2,4124.49
ofe_lane,core_area_um2,13465.4
ofe_lane,die_area_um2,13465.4
ofe_lane,excepted_endpoints,0
ofe_lane,exceptions,6
ofe_lane,hold_slack_ns,0.008867
ofe_lane,period_ns,1
ofe_lane,power_mw,33.0473
ofe_lane,setup_slack_ns,0.033584
ofe_lane,synth_cells,23221
ofe_lane,timed_endpoints,34524
ofe_lane,wire_length_um,165357
