name,figure,value
callanish,bench_bist_cycles,5320
callanish,bench_fft_cycles,11352
callanish,bench_pass_turnaround_cycles,10
callanish,bench_record_latency_cycles,11704
callanish,cell_area_um2,855531
callanish,core_area_um2,3.45552e+06
callanish,die_area_um2,7.03488e+06
callanish,excepted_endpoints,1254
callanish,exceptions,25
callanish,hold_slack_ns,0.111266
callanish,max_delays_ns,33.51
callanish,period_ns,8.51
callanish,power_mw,35.0764
callanish,setup_slack_ns,1.0243
callanish,synth_cells,34486
callanish,timed_endpoints,94113
callanish,wire_length_um,2.57375e+06
callanish_125,bench_bist_cycles,5266
callanish_125,bench_fft_cycles,11352
callanish_125,bench_pass_turnaround_cycles,10
callanish_125,bench_record_latency_cycles,11647
callanish_125,cell_area_um2,855531
callanish_125,core_area_um2,3.45552e+06
callanish_125,die_area_um2,7.03488e+06
callanish_125,excepted_endpoints,1254
callanish_125,exceptions,25
callanish_125,hold_slack_ns,0.111266
callanish_125,max_delays_ns,33
callanish_125,period_ns,8
callanish_125,power_mw,36.2281
callanish_125,setup_slack_ns,0.514302
callanish_125,synth_cells,34486
callanish_125,timed_endpoints,94113
callanish_125,wire_length_um,2.57375e+06
eco_trial,bench_bist_cycles,5459
eco_trial,bench_fft_cycles,11352
eco_trial,bench_pass_turnaround_cycles,10
eco_trial,bench_record_latency_cycles,11647
eco_trial,cell_area_um2,846354
eco_trial,core_area_um2,3.45552e+06
eco_trial,die_area_um2,7.03488e+06
eco_trial,excepted_endpoints,1158
eco_trial,exceptions,25
eco_trial,hold_slack_ns,0.109901
eco_trial,max_delays_ns,33
eco_trial,period_ns,8
eco_trial,power_mw,35.3224
eco_trial,setup_slack_ns,0.652959
eco_trial,synth_cells,33619
eco_trial,timed_endpoints,93978
eco_trial,wire_length_um,2.48108e+06
