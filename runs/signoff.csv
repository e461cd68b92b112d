name,figure,value
callanish,bench_bist_cycles,5320
callanish,bench_fft_cycles,11352
callanish,bench_pass_turnaround_cycles,10
callanish,bench_record_latency_cycles,11704
callanish,cell_area_um2,818935
callanish,core_area_um2,3.45552e+06
callanish,die_area_um2,7.03488e+06
callanish,excepted_endpoints,1160
callanish,exceptions,25
callanish,hold_slack_ns,0.110116
callanish,max_delays_ns,33.51
callanish,period_ns,8.51
callanish,power_mw,58.0664
callanish,setup_slack_ns,0.196673
callanish,synth_cells,33527
callanish,timed_endpoints,92979
callanish,wire_length_um,2.47277e+06
