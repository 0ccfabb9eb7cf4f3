name,figure,value
vre_channel,bench_dir_latency_ns,156.1
vre_channel,bench_power_from_ns,1.95855e+06
vre_channel,bench_power_to_ns,2.04047e+06
vre_channel,bench_restore_mbps,800
vre_channel,bench_restore_with_retry_mbps,788.7
vre_channel,cell_area_um2,463772
vre_channel,core_area_um2,1.05445e+06
vre_channel,die_area_um2,1.08087e+06
vre_channel,excepted_endpoints,259
vre_channel,exceptions,25
vre_channel,hold_slack_ns,0.07224
vre_channel,max_delays_ns,7.1428
vre_channel,period_ns,7.1428
vre_channel,power_mw,38.6923
vre_channel,setup_slack_ns,0.28751
vre_channel,synth_cells,18046
vre_channel,timed_endpoints,17886
vre_channel,wire_length_um,1.49091e+06
vre_top,bench_dir_latency_ns,156.1
vre_top,bench_power_from_ns,1.95855e+06
vre_top,bench_power_to_ns,2.04047e+06
vre_top,bench_restore_mbps,800
vre_top,bench_restore_with_retry_mbps,788.7
vre_top,cell_area_um2,916702
vre_top,core_area_um2,8.9066e+06
vre_top,die_area_um2,8.99296e+06
vre_top,excepted_endpoints,61
vre_top,exceptions,13
vre_top,hold_slack_ns,0.045097
vre_top,max_delays_ns,7.1428
vre_top,period_ns,7.1428
vre_top,power_mw,194.497
vre_top,setup_slack_ns,0.139863
vre_top,synth_cells,30641
vre_top,timed_endpoints,35080
vre_top,wire_length_um,3.88096e+06
vre_top_eco,bench_dir_latency_ns,157.1
vre_top_eco,bench_power_from_ns,49733
vre_top_eco,bench_power_to_ns,131652
vre_top_eco,bench_restore_mbps,800
vre_top_eco,bench_restore_with_retry_mbps,788.7
vre_top_eco,cell_area_um2,905291
vre_top_eco,core_area_um2,8.9066e+06
vre_top_eco,die_area_um2,8.99296e+06
vre_top_eco,excepted_endpoints,51
vre_top_eco,exceptions,13
vre_top_eco,hold_slack_ns,0.064507
vre_top_eco,max_delays_ns,7.1428
vre_top_eco,period_ns,7.1428
vre_top_eco,power_mw,253.117
vre_top_eco,setup_slack_ns,0.043234
vre_top_eco,synth_cells,38063
vre_top_eco,timed_endpoints,34385
vre_top_eco,wire_length_um,3.90083e+06
