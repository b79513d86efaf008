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
baguio_eco,bench_bist_end_ns,196550
baguio_eco,bench_bist_start_ns,25778.4
baguio_eco,bench_power_from_ns,376124
baguio_eco,bench_power_to_ns,429302
baguio_eco,bench_throughput_msps,40
baguio_eco,cell_area_um2,864638
baguio_eco,core_area_um2,2.83077e+06
baguio_eco,die_area_um2,5.72884e+06
baguio_eco,excepted_endpoints,10306
baguio_eco,exceptions,20
baguio_eco,hold_slack_ns,0.052657
baguio_eco,max_delays_ns,8
baguio_eco,multicycles,3
baguio_eco,period_ns,8.333
baguio_eco,power_mw,82.9574
baguio_eco,setup_slack_ns,0.179624
baguio_eco,synth_cells,42355
baguio_eco,timed_endpoints,34073
baguio_eco,wire_length_um,2.26776e+06
baguio_eco2,bench_bist_end_ns,196550
baguio_eco2,bench_bist_start_ns,25778.4
baguio_eco2,bench_power_from_ns,376124
baguio_eco2,bench_power_to_ns,429302
baguio_eco2,bench_throughput_msps,40
baguio_eco2,cell_area_um2,864638
baguio_eco2,core_area_um2,2.83077e+06
baguio_eco2,die_area_um2,5.72884e+06
baguio_eco2,excepted_endpoints,10316
baguio_eco2,exceptions,20
baguio_eco2,hold_slack_ns,0.052657
baguio_eco2,max_delays_ns,8
baguio_eco2,multicycles,3
baguio_eco2,period_ns,8.333
baguio_eco2,power_mw,82.9596
baguio_eco2,setup_slack_ns,0.179624
baguio_eco2,synth_cells,42547
baguio_eco2,timed_endpoints,34081
baguio_eco2,wire_length_um,2.26967e+06
baguio_eco3,bench_bist_end_ns,196550
baguio_eco3,bench_bist_start_ns,25778.4
baguio_eco3,bench_power_from_ns,376124
baguio_eco3,bench_power_to_ns,429302
baguio_eco3,bench_throughput_msps,40
baguio_eco3,cell_area_um2,864638
baguio_eco3,core_area_um2,2.83077e+06
baguio_eco3,die_area_um2,5.72884e+06
baguio_eco3,excepted_endpoints,10316
baguio_eco3,exceptions,20
baguio_eco3,hold_slack_ns,0.052657
baguio_eco3,max_delays_ns,8
baguio_eco3,multicycles,3
baguio_eco3,period_ns,8.333
baguio_eco3,power_mw,82.9599
baguio_eco3,setup_slack_ns,0.179624
baguio_eco3,synth_cells,42240
baguio_eco3,timed_endpoints,34081
baguio_eco3,wire_length_um,2.27017e+06
