name,figure,value
demapper_cluster,bench_latency_cycles,85
demapper_cluster,bench_llr_vectors_per_cycle,2
demapper_cluster,bench_steady_end_ns,9734
demapper_cluster,bench_steady_start_ns,7915
demapper_cluster,cell_area_um2,4176.59
demapper_cluster,core_area_um2,300655
demapper_cluster,die_area_um2,301383
demapper_cluster,excepted_endpoints,2232
demapper_cluster,exceptions,35
demapper_cluster,hold_slack_ns,0.014
demapper_cluster,max_delays_ns,40.7778
demapper_cluster,period_ns,0.8889
demapper_cluster,power_mw,722.038
demapper_cluster,setup_slack_ns,0.038444
demapper_cluster,synth_cells,20882
demapper_cluster,timed_endpoints,58355
demapper_cluster,wire_length_um,290433
demapper_cluster-1.1,bench_latency_cycles,85
demapper_cluster-1.1,bench_llr_vectors_per_cycle,2
demapper_cluster-1.1,bench_steady_end_ns,9734
demapper_cluster-1.1,bench_steady_start_ns,7915
demapper_cluster-1.1,cell_area_um2,4296.73
demapper_cluster-1.1,core_area_um2,271426
demapper_cluster-1.1,die_area_um2,272114
demapper_cluster-1.1,excepted_endpoints,2232
demapper_cluster-1.1,exceptions,35
demapper_cluster-1.1,hold_slack_ns,0.014017
demapper_cluster-1.1,max_delays_ns,40.7778
demapper_cluster-1.1,period_ns,0.8889
demapper_cluster-1.1,power_mw,695.787
demapper_cluster-1.1,setup_slack_ns,0.035249
demapper_cluster-1.1,synth_cells,20882
demapper_cluster-1.1,timed_endpoints,58355
demapper_cluster-1.1,wire_length_um,284546
demapper_cluster-1.2,bench_latency_cycles,85
demapper_cluster-1.2,bench_llr_vectors_per_cycle,2
demapper_cluster-1.2,bench_steady_end_ns,9734
demapper_cluster-1.2,bench_steady_start_ns,7915
demapper_cluster-1.2,cell_area_um2,3268.28
demapper_cluster-1.2,core_area_um2,270275
demapper_cluster-1.2,die_area_um2,270959
demapper_cluster-1.2,excepted_endpoints,2232
demapper_cluster-1.2,exceptions,35
demapper_cluster-1.2,hold_slack_ns,0.013885
demapper_cluster-1.2,max_delays_ns,40.7778
demapper_cluster-1.2,period_ns,0.8889
demapper_cluster-1.2,power_mw,694.106
demapper_cluster-1.2,setup_slack_ns,0.033254
demapper_cluster-1.2,synth_cells,16205
demapper_cluster-1.2,timed_endpoints,46950
demapper_cluster-1.2,wire_length_um,263475
demapper_cluster-1.3,bench_latency_cycles,85
demapper_cluster-1.3,bench_llr_vectors_per_cycle,2
demapper_cluster-1.3,bench_steady_end_ns,9734
demapper_cluster-1.3,bench_steady_start_ns,7915
demapper_cluster-1.3,cell_area_um2,3268.28
demapper_cluster-1.3,core_area_um2,270275
demapper_cluster-1.3,die_area_um2,270959
demapper_cluster-1.3,excepted_endpoints,2232
demapper_cluster-1.3,exceptions,35
demapper_cluster-1.3,hold_slack_ns,0.013885
demapper_cluster-1.3,max_delays_ns,40.7778
demapper_cluster-1.3,period_ns,0.8889
demapper_cluster-1.3,power_mw,694.108
demapper_cluster-1.3,setup_slack_ns,0.033254
demapper_cluster-1.3,synth_cells,16300
demapper_cluster-1.3,timed_endpoints,46950
demapper_cluster-1.3,wire_length_um,263556
demapper_cluster-1.4,bench_latency_cycles,85
demapper_cluster-1.4,bench_llr_vectors_per_cycle,2
demapper_cluster-1.4,bench_steady_end_ns,9734
demapper_cluster-1.4,bench_steady_start_ns,7915
demapper_cluster-1.4,cell_area_um2,3193.91
demapper_cluster-1.4,core_area_um2,270275
demapper_cluster-1.4,die_area_um2,270959
demapper_cluster-1.4,excepted_endpoints,2232
demapper_cluster-1.4,exceptions,35
demapper_cluster-1.4,hold_slack_ns,0.012548
demapper_cluster-1.4,max_delays_ns,40.7778
demapper_cluster-1.4,period_ns,0.8889
demapper_cluster-1.4,power_mw,699.658
demapper_cluster-1.4,setup_slack_ns,0.041084
demapper_cluster-1.4,synth_cells,16186
demapper_cluster-1.4,timed_endpoints,46960
demapper_cluster-1.4,wire_length_um,256076
demapper_partition,bench_latency_cycles,85
demapper_partition,bench_llr_vectors_per_cycle,2
demapper_partition,bench_steady_end_ns,9734
demapper_partition,bench_steady_start_ns,7915
demapper_partition,cell_area_um2,11347.8
demapper_partition,core_area_um2,32810.8
demapper_partition,die_area_um2,33606.3
demapper_partition,excepted_endpoints,5468
demapper_partition,exceptions,21
demapper_partition,hold_slack_ns,0.006323
demapper_partition,max_delays_ns,13.7778
demapper_partition,period_ns,0.8889
demapper_partition,power_mw,89.0715
demapper_partition,setup_slack_ns,0.013183
demapper_partition,synth_cells,56116
demapper_partition,timed_endpoints,148255
demapper_partition,wire_length_um,472711
demapper_partition-1.1,bench_latency_cycles,85
demapper_partition-1.1,bench_llr_vectors_per_cycle,2
demapper_partition-1.1,bench_steady_end_ns,9734
demapper_partition-1.1,bench_steady_start_ns,7915
demapper_partition-1.1,cell_area_um2,9422.59
demapper_partition-1.1,core_area_um2,29400.6
demapper_partition-1.1,die_area_um2,30154.6
demapper_partition-1.1,excepted_endpoints,5484
demapper_partition-1.1,exceptions,21
demapper_partition-1.1,hold_slack_ns,0.001877
demapper_partition-1.1,max_delays_ns,13.7778
demapper_partition-1.1,period_ns,0.8889
demapper_partition-1.1,power_mw,85.749
demapper_partition-1.1,setup_slack_ns,0.019789
demapper_partition-1.1,synth_cells,47510
demapper_partition-1.1,timed_endpoints,120425
demapper_partition-1.1,wire_length_um,408863
demapper_partition-1.2,bench_latency_cycles,85
demapper_partition-1.2,bench_llr_vectors_per_cycle,2
demapper_partition-1.2,bench_steady_end_ns,9734
demapper_partition-1.2,bench_steady_start_ns,7915
demapper_partition-1.2,cell_area_um2,9422.59
demapper_partition-1.2,core_area_um2,29400.6
demapper_partition-1.2,die_area_um2,30154.6
demapper_partition-1.2,excepted_endpoints,5484
demapper_partition-1.2,exceptions,21
demapper_partition-1.2,hold_slack_ns,0.001877
demapper_partition-1.2,max_delays_ns,13.7778
demapper_partition-1.2,period_ns,0.8889
demapper_partition-1.2,power_mw,85.749
demapper_partition-1.2,setup_slack_ns,0.019789
demapper_partition-1.2,synth_cells,47510
demapper_partition-1.2,timed_endpoints,120425
demapper_partition-1.2,wire_length_um,408863
demapper_partition-1.3,bench_latency_cycles,85
demapper_partition-1.3,bench_llr_vectors_per_cycle,2
demapper_partition-1.3,bench_steady_end_ns,9734
demapper_partition-1.3,bench_steady_start_ns,7915
demapper_partition-1.3,cell_area_um2,9422.59
demapper_partition-1.3,core_area_um2,29400.6
demapper_partition-1.3,die_area_um2,30154.6
demapper_partition-1.3,excepted_endpoints,5484
demapper_partition-1.3,exceptions,21
demapper_partition-1.3,hold_slack_ns,0.002021
demapper_partition-1.3,max_delays_ns,13.7778
demapper_partition-1.3,period_ns,0.8889
demapper_partition-1.3,power_mw,85.7492
demapper_partition-1.3,setup_slack_ns,0.019789
demapper_partition-1.3,synth_cells,47864
demapper_partition-1.3,timed_endpoints,120425
demapper_partition-1.3,wire_length_um,408911
demapper_partition-1.4,bench_latency_cycles,85
demapper_partition-1.4,bench_llr_vectors_per_cycle,2
demapper_partition-1.4,bench_steady_end_ns,9734
demapper_partition-1.4,bench_steady_start_ns,7915
demapper_partition-1.4,cell_area_um2,9607.11
demapper_partition-1.4,core_area_um2,29400.6
demapper_partition-1.4,die_area_um2,30154.6
demapper_partition-1.4,excepted_endpoints,5384
demapper_partition-1.4,exceptions,21
demapper_partition-1.4,hold_slack_ns,0.004903
demapper_partition-1.4,max_delays_ns,13.7778
demapper_partition-1.4,period_ns,0.8889
demapper_partition-1.4,power_mw,86.4231
demapper_partition-1.4,setup_slack_ns,0.015712
demapper_partition-1.4,synth_cells,47277
demapper_partition-1.4,timed_endpoints,120445
demapper_partition-1.4,wire_length_um,411497
