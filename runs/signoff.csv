name,figure,value
emr_demod,bench_bin_updates_per_sample_period,128
emr_demod,bench_bins_per_channel,8
emr_demod,bench_cycles,68977
emr_demod,bench_latency_cycles,136
emr_demod,bench_power_from_ns,118284
emr_demod,bench_power_to_ns,459151
emr_demod,cell_area_um2,738381
emr_demod,core_area_um2,2.22984e+06
emr_demod,die_area_um2,2.36616e+06
emr_demod,excepted_endpoints,10768
emr_demod,exceptions,5
emr_demod,hold_slack_ns,0.081069
emr_demod,max_delays_ns,70.832
emr_demod,period_ns,6.944
emr_demod,power_mw,53.6416
emr_demod,setup_slack_ns,0.115104
emr_demod,synth_cells,28664
emr_demod,timed_endpoints,33931
emr_demod,update_rate_shortfall,0
emr_demod,wire_length_um,2.79212e+06
