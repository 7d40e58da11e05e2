name,figure,value
vmu,bench_cycles,4721
vmu,bench_head_latency_cycles,5
vmu,bench_load_elems_per_cycle,4
vmu,bench_power_window_end_ns,4914
vmu,bench_power_window_start_ns,2063
vmu,bench_store_elems_per_cycle,2
vmu,bench_unaligned_load_elems_per_cycle,4
vmu,cell_area_um2,8145.01
vmu,core_area_um2,18895.1
vmu,die_area_um2,19530.8
vmu,excepted_endpoints,17812
vmu,exceptions,17
vmu,hold_slack_ns,0.008902
vmu,max_delays_ns,11.25
vmu,period_ns,1.25
vmu,power_mw,39.8231
vmu,setup_slack_ns,0.063191
vmu,synth_cells,39707
vmu,timed_endpoints,96830
vmu,wire_length_um,394739
vmu_3to2,bench_cycles,4721
vmu_3to2,bench_head_latency_cycles,5
vmu_3to2,bench_load_elems_per_cycle,4
vmu_3to2,bench_power_window_end_ns,4914
vmu_3to2,bench_power_window_start_ns,2063
vmu_3to2,bench_store_elems_per_cycle,2
vmu_3to2,bench_unaligned_load_elems_per_cycle,4
vmu_3to2,cell_area_um2,8185.05
vmu_3to2,core_area_um2,18862.9
vmu_3to2,die_area_um2,19473.5
vmu_3to2,die_aspect,1.5
vmu_3to2,excepted_endpoints,17896
vmu_3to2,exceptions,17
vmu_3to2,hold_slack_ns,0.009589
vmu_3to2,max_delays_ns,11.25
vmu_3to2,period_ns,1.25
vmu_3to2,power_mw,39.6177
vmu_3to2,setup_slack_ns,0.059553
vmu_3to2,synth_cells,39560
vmu_3to2,timed_endpoints,96922
vmu_3to2,wire_length_um,383138
vmu_800,bench_cycles,4721
vmu_800,bench_head_latency_cycles,5
vmu_800,bench_load_elems_per_cycle,4
vmu_800,bench_power_window_end_ns,4914
vmu_800,bench_power_window_start_ns,2063
vmu_800,bench_store_elems_per_cycle,2
vmu_800,bench_unaligned_load_elems_per_cycle,4
vmu_800,cell_area_um2,8214.69
vmu_800,core_area_um2,18895.1
vmu_800,die_area_um2,19530.8
vmu_800,excepted_endpoints,17912
vmu_800,exceptions,17
vmu_800,hold_slack_ns,0.00924
vmu_800,max_delays_ns,11.25
vmu_800,period_ns,1.25
vmu_800,power_mw,39.952
vmu_800,setup_slack_ns,0.059211
vmu_800,synth_cells,39633
vmu_800,timed_endpoints,96938
vmu_800,wire_length_um,397402
vmu_900,bench_cycles,4731
vmu_900,bench_head_latency_cycles,5
vmu_900,bench_load_elems_per_cycle,4
vmu_900,bench_power_window_end_ns,4383
vmu_900,bench_power_window_start_ns,1846
vmu_900,bench_store_elems_per_cycle,2
vmu_900,bench_unaligned_load_elems_per_cycle,4
vmu_900,cell_area_um2,8160.18
vmu_900,core_area_um2,18895.1
vmu_900,die_area_um2,19530.8
vmu_900,excepted_endpoints,17888
vmu_900,exceptions,17
vmu_900,hold_slack_ns,0.010115
vmu_900,max_delays_ns,11.111
vmu_900,period_ns,1.111
vmu_900,power_mw,44.471
vmu_900,setup_slack_ns,0.014608
vmu_900,synth_cells,41001
vmu_900,timed_endpoints,96918
vmu_900,wire_length_um,383210
vmu_eco,bench_cycles,4721
vmu_eco,bench_head_latency_cycles,5
vmu_eco,bench_load_elems_per_cycle,4
vmu_eco,bench_power_window_end_ns,4914
vmu_eco,bench_power_window_start_ns,2063
vmu_eco,bench_store_elems_per_cycle,2
vmu_eco,bench_unaligned_load_elems_per_cycle,4
vmu_eco,cell_area_um2,8176.46
vmu_eco,core_area_um2,18895.1
vmu_eco,die_area_um2,19530.8
vmu_eco,excepted_endpoints,17888
vmu_eco,exceptions,17
vmu_eco,hold_slack_ns,0.008902
vmu_eco,max_delays_ns,11.25
vmu_eco,period_ns,1.25
vmu_eco,power_mw,39.9511
vmu_eco,setup_slack_ns,0.063172
vmu_eco,synth_cells,39572
vmu_eco,timed_endpoints,96918
vmu_eco,wire_length_um,400692
vmu_lp,bench_cycles,4721
vmu_lp,bench_head_latency_cycles,5
vmu_lp,bench_load_elems_per_cycle,4
vmu_lp,bench_power_window_end_ns,4914
vmu_lp,bench_power_window_start_ns,2063
vmu_lp,bench_store_elems_per_cycle,2
vmu_lp,bench_unaligned_load_elems_per_cycle,4
vmu_lp,cell_area_um2,8385.21
vmu_lp,core_area_um2,18895.1
vmu_lp,die_area_um2,19530.8
vmu_lp,excepted_endpoints,18816
vmu_lp,exceptions,17
vmu_lp,hold_slack_ns,0.009545
vmu_lp,max_delays_ns,11.25
vmu_lp,period_ns,1.25
vmu_lp,power_mw,38.164
vmu_lp,setup_slack_ns,0.068606
vmu_lp,synth_cells,40871
vmu_lp,timed_endpoints,97386
vmu_lp,wire_length_um,403173
vmu_metal,bench_cycles,4721
vmu_metal,bench_head_latency_cycles,5
vmu_metal,bench_load_elems_per_cycle,4
vmu_metal,bench_power_window_end_ns,4914
vmu_metal,bench_power_window_start_ns,2063
vmu_metal,bench_store_elems_per_cycle,2
vmu_metal,bench_unaligned_load_elems_per_cycle,4
vmu_metal,cell_area_um2,8296.02
vmu_metal,core_area_um2,18895.1
vmu_metal,die_area_um2,19530.8
vmu_metal,excepted_endpoints,17888
vmu_metal,exceptions,17
vmu_metal,hold_slack_ns,0.008901
vmu_metal,max_delays_ns,11.25
vmu_metal,period_ns,1.25
vmu_metal,power_mw,39.949
vmu_metal,setup_slack_ns,0.037202
vmu_metal,synth_cells,39560
vmu_metal,timed_endpoints,96918
vmu_metal,wire_length_um,403874
vmu_rf64,bench_cycles,4721
vmu_rf64,bench_head_latency_cycles,5
vmu_rf64,bench_load_elems_per_cycle,4
vmu_rf64,bench_power_window_end_ns,4914
vmu_rf64,bench_power_window_start_ns,2063
vmu_rf64,bench_store_elems_per_cycle,2
vmu_rf64,bench_unaligned_load_elems_per_cycle,4
vmu_rf64,cell_area_um2,8563.67
vmu_rf64,core_area_um2,21275.1
vmu_rf64,die_area_um2,21949.3
vmu_rf64,die_aspect,2
vmu_rf64,excepted_endpoints,18832
vmu_rf64,exceptions,17
vmu_rf64,hold_slack_ns,0.009431
vmu_rf64,max_delays_ns,11.25
vmu_rf64,period_ns,1.25
vmu_rf64,power_mw,46.5984
vmu_rf64,setup_slack_ns,0.069136
vmu_rf64,synth_cells,41752
vmu_rf64,timed_endpoints,98110
vmu_rf64,wire_length_um,421048
vmu_spare,bench_cycles,4721
vmu_spare,bench_head_latency_cycles,5
vmu_spare,bench_load_elems_per_cycle,4
vmu_spare,bench_power_window_end_ns,4914
vmu_spare,bench_power_window_start_ns,2063
vmu_spare,bench_store_elems_per_cycle,2
vmu_spare,bench_unaligned_load_elems_per_cycle,4
vmu_spare,cell_area_um2,8296.02
vmu_spare,core_area_um2,18895.1
vmu_spare,die_area_um2,19530.8
vmu_spare,excepted_endpoints,17888
vmu_spare,exceptions,17
vmu_spare,hold_slack_ns,0.008901
vmu_spare,max_delays_ns,11.25
vmu_spare,period_ns,1.25
vmu_spare,power_mw,39.9527
vmu_spare,setup_slack_ns,0.06316
vmu_spare,synth_cells,39572
vmu_spare,timed_endpoints,96918
vmu_spare,wire_length_um,401580
