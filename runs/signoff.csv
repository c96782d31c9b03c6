name,figure,value
msm_tile,bench_cycles,29276
msm_tile,bench_idle_end_ns,7398.71
msm_tile,bench_idle_start_ns,269.822
msm_tile,bench_mean_home_group,44.17
msm_tile,bench_pairs_per_cycle,10.956
msm_tile,bench_quarterload_end_ns,17006.6
msm_tile,bench_quarterload_start_ns,262.71
msm_tile,bench_workload_end_ns,26288.6
msm_tile,bench_workload_start_ns,262.71
msm_tile,cell_area_um2,6205.35
msm_tile,core_area_um2,9535.09
msm_tile,die_area_um2,9916.73
msm_tile,excepted_endpoints,0
msm_tile,exceptions,1
msm_tile,hold_slack_ns,0.002355
msm_tile,period_ns,0.889
msm_tile,power_mw,9.12197
msm_tile,setup_slack_ns,0.005899
msm_tile,synth_cells,35661
msm_tile,timed_endpoints,32745
msm_tile,wire_length_um,165444
msm_top,bench_cycles,29275
msm_top,bench_idle_end_ns,7398.71
msm_top,bench_idle_start_ns,269.822
msm_top,bench_mean_home_group,44.17
msm_top,bench_pairs_per_cycle,10.956
msm_top,bench_quarterload_end_ns,17005.7
msm_top,bench_quarterload_start_ns,262.71
msm_top,bench_workload_end_ns,26287.7
msm_top,bench_workload_start_ns,262.71
msm_top,cell_area_um2,11321.8
msm_top,core_area_um2,166756
msm_top,die_area_um2,168643
msm_top,excepted_endpoints,0
msm_top,exceptions,1
msm_top,hold_slack_ns,0.003001
msm_top,period_ns,0.889
msm_top,power_mw,210.894
msm_top,setup_slack_ns,0.002109
msm_top,synth_cells,49724
msm_top,timed_endpoints,79789
msm_top,wire_length_um,1.01766e+06
