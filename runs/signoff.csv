name,figure,value
isp_cac,bench_activity_end_ns,36272.5
isp_cac,bench_activity_start_ns,418.5
isp_cac,bench_latency_excess_cycles,15
isp_cac,bench_throughput_gsps,2
isp_cac,cell_area_um2,9462.67
isp_cac,core_area_um2,48976.3
isp_cac,die_area_um2,50924.2
isp_cac,hold_slack_ns,-0.029779
isp_cac,period_ns,10
isp_cac,power_mw,129.356
isp_cac,setup_slack_ns,0.068153
isp_cac,synth_cells,48457
isp_cac,wire_length_um,807303
