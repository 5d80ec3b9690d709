name,figure,value
sf_bank,bench_bank0_req_per_kcycle,500
sf_bank,bench_bank_peak_end_ns,3059
sf_bank,bench_bank_peak_start_ns,1947
sf_bank,bench_cycles,12793
sf_bank,bench_latency_bank_cycles,7
sf_bank,bench_latency_top_cycles,13
sf_bank,bench_peak_bisnp_per_kcycle,3728
sf_bank,bench_peak_end_ns,11692
sf_bank,bench_peak_start_ns,11463
sf_bank,bench_req_per_kcycle,1000
sf_bank,cell_area_um2,4651.06
sf_bank,core_area_um2,18752
sf_bank,die_area_um2,19645.9
sf_bank,excepted_endpoints,0
sf_bank,exceptions,8
sf_bank,hold_slack_ns,0.010369
sf_bank,period_ns,1.111
sf_bank,power_mw,47.1776
sf_bank,setup_slack_ns,0.086371
sf_bank,synth_cells,26876
sf_bank,timed_endpoints,35497
sf_bank,wire_length_um,251839
sf_slice,bench_bank0_req_per_kcycle,500
sf_slice,bench_bank_peak_end_ns,3059
sf_slice,bench_bank_peak_start_ns,1947
sf_slice,bench_cycles,12793
sf_slice,bench_latency_bank_cycles,7
sf_slice,bench_latency_top_cycles,13
sf_slice,bench_peak_bisnp_per_kcycle,3728
sf_slice,bench_peak_end_ns,11692
sf_slice,bench_peak_start_ns,11463
sf_slice,bench_req_per_kcycle,1000
sf_slice,cell_area_um2,4306.65
sf_slice,core_area_um2,98663.4
sf_slice,die_area_um2,100806
sf_slice,excepted_endpoints,1426
sf_slice,exceptions,11
sf_slice,hold_slack_ns,0.006891
sf_slice,max_delays_ns,1.111
sf_slice,period_ns,1.111
sf_slice,power_mw,226.002
sf_slice,setup_slack_ns,0.017863
sf_slice,synth_cells,20625
sf_slice,timed_endpoints,40817
sf_slice,wire_length_um,480694
