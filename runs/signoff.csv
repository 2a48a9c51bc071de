name,figure,value
isp_cac,bench_activity_end_ns,36272.5
isp_cac,bench_activity_start_ns,418.5
isp_cac,bench_latency_excess_cycles,15
isp_cac,bench_throughput_gsps,2
isp_cac,cell_area_um2,9445.2
isp_cac,core_area_um2,48976.3
isp_cac,die_area_um2,50924.2
isp_cac,excepted_endpoints,16
isp_cac,exceptions,12
isp_cac,hold_slack_ns,0.01343
isp_cac,max_delays_ns,1
isp_cac,period_ns,10
isp_cac,power_mw,129.911
isp_cac,setup_slack_ns,0.084192
isp_cac,synth_cells,48457
isp_cac,timed_endpoints,41390
isp_cac,wire_length_um,788807
