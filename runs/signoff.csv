name,figure,value
baguio,bench_bist_end_ns,196550
baguio,bench_bist_start_ns,25778.4
baguio,bench_power_from_ns,376124
baguio,bench_power_to_ns,429302
baguio,bench_throughput_msps,40
baguio,cell_area_um2,864638
baguio,core_area_um2,2.83077e+06
baguio,die_area_um2,5.72884e+06
baguio,excepted_endpoints,10296
baguio,exceptions,20
baguio,hold_slack_ns,0.052657
baguio,max_delays_ns,8
baguio,multicycles,3
baguio,period_ns,8.333
baguio,power_mw,82.9373
baguio,setup_slack_ns,0.179632
baguio,synth_cells,42272
baguio,timed_endpoints,34063
baguio,wire_length_um,2.26504e+06
