name,figure,value
isp_cac,bench_activity_end_ns,36272.5
isp_cac,bench_activity_start_ns,418.5
isp_cac,bench_latency_excess_cycles,15
isp_cac,bench_throughput_gsps,2
isp_cac,cell_area_um2,8887.31
isp_cac,core_area_um2,48976.3
isp_cac,die_area_um2,50924.2
isp_cac,excepted_endpoints,16
isp_cac,exceptions,12
isp_cac,hold_slack_ns,0.003247
isp_cac,max_delays_ns,1
isp_cac,period_ns,10
isp_cac,power_mw,128.975
isp_cac,setup_slack_ns,0.045163
isp_cac,synth_cells,48457
isp_cac,timed_endpoints,41390
isp_cac,wire_length_um,818553
isp_cac-1100,bench_activity_end_ns,33038.5
isp_cac-1100,bench_activity_start_ns,411.4
isp_cac-1100,bench_latency_excess_cycles,15
isp_cac-1100,bench_throughput_gsps,2.1978
isp_cac-1100,cell_area_um2,9042.49
isp_cac-1100,core_area_um2,48976.3
isp_cac-1100,die_area_um2,50924.2
isp_cac-1100,excepted_endpoints,16
isp_cac-1100,exceptions,12
isp_cac-1100,hold_slack_ns,0.007045
isp_cac-1100,max_delays_ns,1.9091
isp_cac-1100,period_ns,10
isp_cac-1100,power_mw,137.692
isp_cac-1100,samples_per_cycle,2.00004
isp_cac-1100,setup_slack_ns,0.064262
isp_cac-1100,synth_cells,49161
isp_cac-1100,timed_endpoints,41522
isp_cac-1100,wire_length_um,836341
isp_cac-compact,bench_activity_end_ns,36272.5
isp_cac-compact,bench_activity_start_ns,418.5
isp_cac-compact,bench_latency_excess_cycles,15
isp_cac-compact,bench_throughput_gsps,2
isp_cac-compact,cell_area_um2,8940.14
isp_cac-compact,core_area_um2,41392.2
isp_cac-compact,die_area_um2,43184.5
isp_cac-compact,die_aspect,1.30015
isp_cac-compact,excepted_endpoints,16
isp_cac-compact,exceptions,12
isp_cac-compact,hold_slack_ns,0.011084
isp_cac-compact,max_delays_ns,1
isp_cac-compact,period_ns,10
isp_cac-compact,power_mw,128.894
isp_cac-compact,setup_slack_ns,0.037717
isp_cac-compact,synth_cells,48578
isp_cac-compact,timed_endpoints,41522
isp_cac-compact,wire_length_um,813921
isp_cac-eco1,bench_activity_end_ns,36272.5
isp_cac-eco1,bench_activity_start_ns,418.5
isp_cac-eco1,bench_latency_excess_cycles,15
isp_cac-eco1,bench_throughput_gsps,2
isp_cac-eco1,cell_area_um2,8918.02
isp_cac-eco1,core_area_um2,48976.3
isp_cac-eco1,die_area_um2,50924.2
isp_cac-eco1,excepted_endpoints,16
isp_cac-eco1,exceptions,12
isp_cac-eco1,hold_slack_ns,0.003984
isp_cac-eco1,max_delays_ns,1
isp_cac-eco1,period_ns,10
isp_cac-eco1,power_mw,129.038
isp_cac-eco1,setup_slack_ns,0.0453
isp_cac-eco1,synth_cells,48578
isp_cac-eco1,timed_endpoints,41522
isp_cac-eco1,wire_length_um,827743
isp_cac-metal1,bench_activity_end_ns,36272.5
isp_cac-metal1,bench_activity_start_ns,418.5
isp_cac-metal1,bench_latency_excess_cycles,15
isp_cac-metal1,bench_throughput_gsps,2
isp_cac-metal1,cell_area_um2,9041.28
isp_cac-metal1,core_area_um2,41392.2
isp_cac-metal1,die_area_um2,43184.5
isp_cac-metal1,die_aspect,1.30015
isp_cac-metal1,excepted_endpoints,16
isp_cac-metal1,exceptions,12
isp_cac-metal1,hold_slack_ns,0.008585
isp_cac-metal1,max_delays_ns,1
isp_cac-metal1,period_ns,10
isp_cac-metal1,power_mw,128.947
isp_cac-metal1,setup_slack_ns,0.052669
isp_cac-metal1,synth_cells,47370
isp_cac-metal1,timed_endpoints,41530
isp_cac-metal1,wire_length_um,815083
isp_cac-scan,bench_activity_end_ns,36272.5
isp_cac-scan,bench_activity_start_ns,418.5
isp_cac-scan,bench_latency_excess_cycles,15
isp_cac-scan,bench_throughput_gsps,2
isp_cac-scan,cell_area_um2,9040.26
isp_cac-scan,core_area_um2,41392.2
isp_cac-scan,die_area_um2,43184.5
isp_cac-scan,die_aspect,1.30015
isp_cac-scan,excepted_endpoints,16
isp_cac-scan,exceptions,12
isp_cac-scan,hold_slack_ns,0.006845
isp_cac-scan,max_delays_ns,1
isp_cac-scan,period_ns,10
isp_cac-scan,power_mw,128.997
isp_cac-scan,setup_slack_ns,0.032707
isp_cac-scan,synth_cells,47520
isp_cac-scan,timed_endpoints,41560
isp_cac-scan,wire_length_um,803648
isp_cac-spare,bench_activity_end_ns,36272.5
isp_cac-spare,bench_activity_start_ns,418.5
isp_cac-spare,bench_latency_excess_cycles,15
isp_cac-spare,bench_throughput_gsps,2
isp_cac-spare,cell_area_um2,9041.28
isp_cac-spare,core_area_um2,41392.2
isp_cac-spare,die_area_um2,43184.5
isp_cac-spare,die_aspect,1.30015
isp_cac-spare,excepted_endpoints,16
isp_cac-spare,exceptions,12
isp_cac-spare,hold_slack_ns,0.008585
isp_cac-spare,max_delays_ns,1
isp_cac-spare,period_ns,10
isp_cac-spare,power_mw,128.946
isp_cac-spare,setup_slack_ns,0.052669
isp_cac-spare,synth_cells,48578
isp_cac-spare,timed_endpoints,41522
isp_cac-spare,wire_length_um,813714
isp_cac-start,bench_activity_end_ns,36272.5
isp_cac-start,bench_activity_start_ns,418.5
isp_cac-start,bench_latency_excess_cycles,15
isp_cac-start,bench_throughput_gsps,2
isp_cac-start,cell_area_um2,9079.39
isp_cac-start,core_area_um2,41392.2
isp_cac-start,die_area_um2,43184.5
isp_cac-start,die_aspect,1.30015
isp_cac-start,excepted_endpoints,16
isp_cac-start,exceptions,12
isp_cac-start,hold_slack_ns,0.008386
isp_cac-start,max_delays_ns,1
isp_cac-start,period_ns,10
isp_cac-start,power_mw,128.888
isp_cac-start,setup_slack_ns,0.032123
isp_cac-start,synth_cells,48723
isp_cac-start,timed_endpoints,41576
isp_cac-start,wire_length_um,789621
