name,figure,value
grouse_mle,bench_latency_cycles,7
grouse_mle,bench_mpps,42.02
grouse_mle,bench_sweep_pass_us,72.96
grouse_mle,cell_area_um2,708581
grouse_mle,core_area_um2,3.48491e+06
grouse_mle,die_area_um2,3.56648e+06
grouse_mle,excepted_endpoints,15306
grouse_mle,exceptions,19
grouse_mle,hold_slack_ns,0.056299
grouse_mle,max_delays_ns,48.7
grouse_mle,period_ns,8.7
grouse_mle,power_mw,15.4511
grouse_mle,setup_slack_ns,0.1718
grouse_mle,synth_cells,24865
grouse_mle,timed_endpoints,33686
grouse_mle,wire_length_um,4.21002e+06
