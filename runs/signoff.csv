name,figure,value
grouse_mle,bench_latency_cycles,7
grouse_mle,bench_mpps,42.02
grouse_mle,bench_sweep_pass_us,60.72
grouse_mle,cell_area_um2,637952
grouse_mle,core_area_um2,3.48491e+06
grouse_mle,die_area_um2,3.56648e+06
grouse_mle,excepted_endpoints,2042
grouse_mle,exceptions,20
grouse_mle,hold_slack_ns,0.055057
grouse_mle,max_delays_ns,48.7
grouse_mle,period_ns,8.7
grouse_mle,power_mw,14.4442
grouse_mle,setup_slack_ns,0.079129
grouse_mle,synth_cells,24028
grouse_mle,timed_endpoints,24385
grouse_mle,wire_length_um,3.99529e+06
