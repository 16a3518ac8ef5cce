name,figure,value
lpm_bank,bench_cycles,18545
lpm_bank,bench_glookups_per_s,1
lpm_bank,bench_latency_cycles,18
lpm_bank,bench_workload_end_ns,18517
lpm_bank,bench_workload_start_ns,14517
lpm_bank,cell_area_um2,1254.49
lpm_bank,core_area_um2,12981.2
lpm_bank,die_area_um2,13518.4
lpm_bank,excepted_endpoints,0
lpm_bank,exceptions,2
lpm_bank,hold_slack_ns,0.002417
lpm_bank,period_ns,1
lpm_bank,power_mw,18.8067
lpm_bank,setup_slack_ns,0.001158
lpm_bank,synth_cells,7044
lpm_bank,timed_endpoints,5558
lpm_bank,wire_length_um,79863.9
lpm_result,bench_cycles,18545
lpm_result,bench_glookups_per_s,1
lpm_result,bench_latency_cycles,18
lpm_result,bench_workload_end_ns,18517
lpm_result,bench_workload_start_ns,14517
lpm_result,cell_area_um2,1526.56
lpm_result,core_area_um2,18399.7
lpm_result,die_area_um2,19002.5
lpm_result,excepted_endpoints,0
lpm_result,exceptions,2
lpm_result,hold_slack_ns,0.001905
lpm_result,period_ns,1
lpm_result,power_mw,27.566
lpm_result,setup_slack_ns,0.007929
lpm_result,synth_cells,6157
lpm_result,timed_endpoints,8030
lpm_result,wire_length_um,151745
