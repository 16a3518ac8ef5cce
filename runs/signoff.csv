name,figure,value
lpm_bank,bench_cycles,18545
lpm_bank,bench_glookups_per_s,1
lpm_bank,bench_latency_cycles,18
lpm_bank,bench_workload_end_ns,18517
lpm_bank,bench_workload_start_ns,14517
lpm_bank,cell_area_um2,1254.27
lpm_bank,core_area_um2,12981.2
lpm_bank,die_area_um2,13518.4
lpm_bank,excepted_endpoints,0
lpm_bank,exceptions,2
lpm_bank,hold_slack_ns,0.001593
lpm_bank,period_ns,1
lpm_bank,power_mw,18.8209
lpm_bank,setup_slack_ns,0.002404
lpm_bank,synth_cells,7044
lpm_bank,timed_endpoints,5558
lpm_bank,wire_length_um,79846.2
lpm_result,bench_cycles,18545
lpm_result,bench_glookups_per_s,1
lpm_result,bench_latency_cycles,18
lpm_result,bench_workload_end_ns,18517
lpm_result,bench_workload_start_ns,14517
lpm_result,cell_area_um2,1526.73
lpm_result,core_area_um2,18399.7
lpm_result,die_area_um2,19002.5
lpm_result,excepted_endpoints,0
lpm_result,exceptions,2
lpm_result,hold_slack_ns,0.000783
lpm_result,period_ns,1
lpm_result,power_mw,27.5661
lpm_result,setup_slack_ns,0.00764
lpm_result,synth_cells,6157
lpm_result,timed_endpoints,8030
lpm_result,wire_length_um,151769
lpm_top,bench_cycles,18545
lpm_top,bench_glookups_per_s,1
lpm_top,bench_latency_cycles,18
lpm_top,bench_workload_end_ns,18517
lpm_top,bench_workload_start_ns,14517
lpm_top,cell_area_um2,1761.34
lpm_top,core_area_um2,151516
lpm_top,die_area_um2,152000
lpm_top,excepted_endpoints,876
lpm_top,exceptions,14
lpm_top,hold_slack_ns,0.000788
lpm_top,max_delays_ns,1
lpm_top,period_ns,1
lpm_top,power_mw,110.368
lpm_top,setup_slack_ns,0.040433
lpm_top,synth_cells,6410
lpm_top,timed_endpoints,9864
lpm_top,wire_length_um,277157
lpm_top_eco,bench_cycles,18545
lpm_top_eco,bench_glookups_per_s,1
lpm_top_eco,bench_latency_cycles,18
lpm_top_eco,bench_workload_end_ns,18517
lpm_top_eco,bench_workload_start_ns,14517
lpm_top_eco,cell_area_um2,1683.04
lpm_top_eco,core_area_um2,151516
lpm_top_eco,die_area_um2,152000
lpm_top_eco,excepted_endpoints,876
lpm_top_eco,exceptions,14
lpm_top_eco,hold_slack_ns,0.001941
lpm_top_eco,max_delays_ns,1
lpm_top_eco,period_ns,1
lpm_top_eco,power_mw,110.434
lpm_top_eco,setup_slack_ns,0.057242
lpm_top_eco,synth_cells,6543
lpm_top_eco,timed_endpoints,9864
lpm_top_eco,wire_length_um,276983
