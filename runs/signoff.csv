name,figure,value
kirkbean_scm,bench_cycles,35539
kirkbean_scm,bench_first_flit_latency_cycles,8
kirkbean_scm,bench_throughput_gbps,409.3
kirkbean_scm,bench_workload_end_ns,42848.8
kirkbean_scm,bench_workload_start_ns,2848.8
kirkbean_scm,cell_area_um2,7423.51
kirkbean_scm,core_area_um2,20769.8
kirkbean_scm,die_area_um2,22369.9
kirkbean_scm,excepted_endpoints,18
kirkbean_scm,exceptions,12
kirkbean_scm,hold_slack_ns,0.00056
kirkbean_scm,max_delays_ns,1.25
kirkbean_scm,period_ns,1.25
kirkbean_scm,power_mw,126.277
kirkbean_scm,setup_slack_ns,0.004671
kirkbean_scm,synth_cells,48571
kirkbean_scm,timed_endpoints,56247
kirkbean_scm,wire_length_um,361661
kirkbean_scm_dense,bench_cycles,35539
kirkbean_scm_dense,bench_first_flit_latency_cycles,8
kirkbean_scm_dense,bench_throughput_gbps,409.3
kirkbean_scm_dense,bench_workload_end_ns,42848.8
kirkbean_scm_dense,bench_workload_start_ns,2848.8
kirkbean_scm_dense,cell_area_um2,7409.41
kirkbean_scm_dense,core_area_um2,17531
kirkbean_scm_dense,die_area_um2,18998.3
kirkbean_scm_dense,excepted_endpoints,18
kirkbean_scm_dense,exceptions,12
kirkbean_scm_dense,hold_slack_ns,0.000596
kirkbean_scm_dense,max_delays_ns,1.25
kirkbean_scm_dense,period_ns,1.25
kirkbean_scm_dense,power_mw,126.183
kirkbean_scm_dense,setup_slack_ns,0.017837
kirkbean_scm_dense,synth_cells,48571
kirkbean_scm_dense,timed_endpoints,56247
kirkbean_scm_dense,wire_length_um,349790
kirkbean_scm_dense_eco1,bench_cycles,35539
kirkbean_scm_dense_eco1,bench_first_flit_latency_cycles,8
kirkbean_scm_dense_eco1,bench_throughput_gbps,409.3
kirkbean_scm_dense_eco1,bench_workload_end_ns,42848.8
kirkbean_scm_dense_eco1,bench_workload_start_ns,2848.8
kirkbean_scm_dense_eco1,cell_area_um2,7456.63
kirkbean_scm_dense_eco1,core_area_um2,17531
kirkbean_scm_dense_eco1,die_area_um2,18998.3
kirkbean_scm_dense_eco1,excepted_endpoints,18
kirkbean_scm_dense_eco1,exceptions,12
kirkbean_scm_dense_eco1,hold_slack_ns,0.000832
kirkbean_scm_dense_eco1,max_delays_ns,1.25
kirkbean_scm_dense_eco1,period_ns,1.25
kirkbean_scm_dense_eco1,power_mw,126.276
kirkbean_scm_dense_eco1,setup_slack_ns,0.012464
kirkbean_scm_dense_eco1,synth_cells,48749
kirkbean_scm_dense_eco1,timed_endpoints,56379
kirkbean_scm_dense_eco1,wire_length_um,369144
kirkbean_scm_dense_eco2,bench_cycles,35539
kirkbean_scm_dense_eco2,bench_first_flit_latency_cycles,8
kirkbean_scm_dense_eco2,bench_throughput_gbps,409.3
kirkbean_scm_dense_eco2,bench_workload_end_ns,42848.8
kirkbean_scm_dense_eco2,bench_workload_start_ns,2848.8
kirkbean_scm_dense_eco2,cell_area_um2,7493.58
kirkbean_scm_dense_eco2,core_area_um2,17531
kirkbean_scm_dense_eco2,die_area_um2,18998.3
kirkbean_scm_dense_eco2,excepted_endpoints,18
kirkbean_scm_dense_eco2,exceptions,12
kirkbean_scm_dense_eco2,hold_slack_ns,0.001513
kirkbean_scm_dense_eco2,max_delays_ns,1.25
kirkbean_scm_dense_eco2,period_ns,1.25
kirkbean_scm_dense_eco2,power_mw,126.354
kirkbean_scm_dense_eco2,setup_slack_ns,0.000783
kirkbean_scm_dense_eco2,synth_cells,48637
kirkbean_scm_dense_eco2,timed_endpoints,56499
kirkbean_scm_dense_eco2,wire_length_um,396558
kirkbean_scm_eco1,bench_cycles,35539
kirkbean_scm_eco1,bench_first_flit_latency_cycles,8
kirkbean_scm_eco1,bench_throughput_gbps,409.3
kirkbean_scm_eco1,bench_workload_end_ns,42848.8
kirkbean_scm_eco1,bench_workload_start_ns,2848.8
kirkbean_scm_eco1,cell_area_um2,7471.36
kirkbean_scm_eco1,core_area_um2,20769.8
kirkbean_scm_eco1,die_area_um2,22369.9
kirkbean_scm_eco1,excepted_endpoints,18
kirkbean_scm_eco1,exceptions,12
kirkbean_scm_eco1,hold_slack_ns,0.002833
kirkbean_scm_eco1,max_delays_ns,1.25
kirkbean_scm_eco1,period_ns,1.25
kirkbean_scm_eco1,power_mw,126.37
kirkbean_scm_eco1,setup_slack_ns,0.005064
kirkbean_scm_eco1,synth_cells,48749
kirkbean_scm_eco1,timed_endpoints,56379
kirkbean_scm_eco1,wire_length_um,383670
kirkbean_scm_eco2,bench_cycles,35539
kirkbean_scm_eco2,bench_first_flit_latency_cycles,8
kirkbean_scm_eco2,bench_throughput_gbps,409.3
kirkbean_scm_eco2,bench_workload_end_ns,42848.8
kirkbean_scm_eco2,bench_workload_start_ns,2848.8
kirkbean_scm_eco2,cell_area_um2,7508.8
kirkbean_scm_eco2,core_area_um2,20769.8
kirkbean_scm_eco2,die_area_um2,22369.9
kirkbean_scm_eco2,excepted_endpoints,18
kirkbean_scm_eco2,exceptions,12
kirkbean_scm_eco2,hold_slack_ns,0.002485
kirkbean_scm_eco2,max_delays_ns,1.25
kirkbean_scm_eco2,period_ns,1.25
kirkbean_scm_eco2,power_mw,126.431
kirkbean_scm_eco2,setup_slack_ns,0.004692
kirkbean_scm_eco2,synth_cells,48637
kirkbean_scm_eco2,timed_endpoints,56499
kirkbean_scm_eco2,wire_length_um,404602
