name,figure,value
gyulor_pdm,bench_cycles,39117
gyulor_pdm,bench_latency_cycles,6184
gyulor_pdm,bench_pixels_per_kcycle,2000
gyulor_pdm,bench_workload_end_ns,35475
gyulor_pdm,bench_workload_first_output_ns,5657
gyulor_pdm,bench_workload_start_ns,30
gyulor_pdm,cell_area_um2,9570.94
gyulor_pdm,core_area_um2,64556.4
gyulor_pdm,die_area_um2,67122.5
gyulor_pdm,excepted_endpoints,16
gyulor_pdm,exceptions,12
gyulor_pdm,hold_slack_ns,0.009905
gyulor_pdm,max_delays_ns,2.727
gyulor_pdm,period_ns,0.909
gyulor_pdm,power_mw,70.223
gyulor_pdm,setup_slack_ns,0.031265
gyulor_pdm,synth_cells,49732
gyulor_pdm,timed_endpoints,84594
gyulor_pdm,wire_length_um,564800
gyulor_pdm-eco,bench_cycles,39117
gyulor_pdm-eco,bench_latency_cycles,6184
gyulor_pdm-eco,bench_pixels_per_kcycle,2000
gyulor_pdm-eco,bench_workload_end_ns,35475
gyulor_pdm-eco,bench_workload_first_output_ns,5657
gyulor_pdm-eco,bench_workload_start_ns,30
gyulor_pdm-eco,cell_area_um2,9570.94
gyulor_pdm-eco,core_area_um2,64556.4
gyulor_pdm-eco,die_area_um2,67122.5
gyulor_pdm-eco,excepted_endpoints,16
gyulor_pdm-eco,exceptions,12
gyulor_pdm-eco,hold_slack_ns,0.009905
gyulor_pdm-eco,max_delays_ns,2.727
gyulor_pdm-eco,period_ns,0.909
gyulor_pdm-eco,power_mw,70.2289
gyulor_pdm-eco,setup_slack_ns,0.031265
gyulor_pdm-eco,synth_cells,49732
gyulor_pdm-eco,timed_endpoints,84594
gyulor_pdm-eco,wire_length_um,564800
gyulor_pdm-fixes,bench_cycles,39121
gyulor_pdm-fixes,bench_latency_cycles,6184
gyulor_pdm-fixes,bench_pixels_per_kcycle,2000
gyulor_pdm-fixes,bench_workload_end_ns,35475
gyulor_pdm-fixes,bench_workload_first_output_ns,5657
gyulor_pdm-fixes,bench_workload_start_ns,30
gyulor_pdm-fixes,cell_area_um2,9645.33
gyulor_pdm-fixes,core_area_um2,64556.4
gyulor_pdm-fixes,die_area_um2,67122.5
gyulor_pdm-fixes,excepted_endpoints,16
gyulor_pdm-fixes,exceptions,11
gyulor_pdm-fixes,hold_slack_ns,0.009905
gyulor_pdm-fixes,max_delays_ns,2.727
gyulor_pdm-fixes,period_ns,0.909
gyulor_pdm-fixes,power_mw,70.419
gyulor_pdm-fixes,setup_slack_ns,0.031266
gyulor_pdm-fixes,synth_cells,50180
gyulor_pdm-fixes,timed_endpoints,84925
gyulor_pdm-fixes,wire_length_um,582628
gyulor_pdm-frames,bench_cycles,39121
gyulor_pdm-frames,bench_latency_cycles,6184
gyulor_pdm-frames,bench_pixels_per_kcycle,2000
gyulor_pdm-frames,bench_workload_end_ns,35475
gyulor_pdm-frames,bench_workload_first_output_ns,5657
gyulor_pdm-frames,bench_workload_start_ns,30
gyulor_pdm-frames,cell_area_um2,9631.08
gyulor_pdm-frames,core_area_um2,64556.4
gyulor_pdm-frames,die_area_um2,67122.5
gyulor_pdm-frames,excepted_endpoints,16
gyulor_pdm-frames,exceptions,12
gyulor_pdm-frames,hold_slack_ns,0.009905
gyulor_pdm-frames,max_delays_ns,2.727
gyulor_pdm-frames,period_ns,0.909
gyulor_pdm-frames,power_mw,70.4082
gyulor_pdm-frames,setup_slack_ns,0.031266
gyulor_pdm-frames,synth_cells,50040
gyulor_pdm-frames,timed_endpoints,84912
gyulor_pdm-frames,wire_length_um,576683
gyulor_pdm-spares,bench_cycles,39121
gyulor_pdm-spares,bench_latency_cycles,6184
gyulor_pdm-spares,bench_pixels_per_kcycle,2000
gyulor_pdm-spares,bench_workload_end_ns,35475
gyulor_pdm-spares,bench_workload_first_output_ns,5657
gyulor_pdm-spares,bench_workload_start_ns,30
gyulor_pdm-spares,cell_area_um2,9818.38
gyulor_pdm-spares,core_area_um2,64556.4
gyulor_pdm-spares,die_area_um2,67122.5
gyulor_pdm-spares,excepted_endpoints,16
gyulor_pdm-spares,exceptions,12
gyulor_pdm-spares,hold_slack_ns,0.009866
gyulor_pdm-spares,max_delays_ns,2.727
gyulor_pdm-spares,period_ns,0.909
gyulor_pdm-spares,power_mw,71.0804
gyulor_pdm-spares,setup_slack_ns,0.031257
gyulor_pdm-spares,synth_cells,50040
gyulor_pdm-spares,timed_endpoints,84912
gyulor_pdm-spares,wire_length_um,580552
gyulor_pdm_1250,bench_cycles,39117
gyulor_pdm_1250,bench_latency_cycles,6184
gyulor_pdm_1250,bench_pixels_per_kcycle,2000
gyulor_pdm_1250,bench_workload_end_ns,31187
gyulor_pdm_1250,bench_workload_first_output_ns,4973
gyulor_pdm_1250,bench_workload_start_ns,26
gyulor_pdm_1250,cell_area_um2,9621.27
gyulor_pdm_1250,core_area_um2,64556.4
gyulor_pdm_1250,die_area_um2,67122.5
gyulor_pdm_1250,excepted_endpoints,16
gyulor_pdm_1250,exceptions,12
gyulor_pdm_1250,hold_slack_ns,0.009659
gyulor_pdm_1250,max_delays_ns,2.4
gyulor_pdm_1250,period_ns,0.8
gyulor_pdm_1250,power_mw,80.7334
gyulor_pdm_1250,setup_slack_ns,0.016231
gyulor_pdm_1250,synth_cells,49720
gyulor_pdm_1250,timed_endpoints,84594
gyulor_pdm_1250,wire_length_um,579789
gyulor_pdm_1250-fixes,bench_cycles,39121
gyulor_pdm_1250-fixes,bench_latency_cycles,6184
gyulor_pdm_1250-fixes,bench_pixels_per_kcycle,2000
gyulor_pdm_1250-fixes,bench_workload_end_ns,31187
gyulor_pdm_1250-fixes,bench_workload_first_output_ns,4973
gyulor_pdm_1250-fixes,bench_workload_start_ns,26
gyulor_pdm_1250-fixes,cell_area_um2,9699.69
gyulor_pdm_1250-fixes,core_area_um2,64556.4
gyulor_pdm_1250-fixes,die_area_um2,67122.5
gyulor_pdm_1250-fixes,excepted_endpoints,16
gyulor_pdm_1250-fixes,exceptions,11
gyulor_pdm_1250-fixes,hold_slack_ns,0.00989
gyulor_pdm_1250-fixes,max_delays_ns,2.4
gyulor_pdm_1250-fixes,period_ns,0.8
gyulor_pdm_1250-fixes,power_mw,80.9928
gyulor_pdm_1250-fixes,setup_slack_ns,0.017156
gyulor_pdm_1250-fixes,synth_cells,50083
gyulor_pdm_1250-fixes,timed_endpoints,84925
gyulor_pdm_1250-fixes,wire_length_um,605150
gyulor_pdm_1250-frames,bench_cycles,39121
gyulor_pdm_1250-frames,bench_latency_cycles,6184
gyulor_pdm_1250-frames,bench_pixels_per_kcycle,2000
gyulor_pdm_1250-frames,bench_workload_end_ns,31187
gyulor_pdm_1250-frames,bench_workload_first_output_ns,4973
gyulor_pdm_1250-frames,bench_workload_start_ns,26
gyulor_pdm_1250-frames,cell_area_um2,9686.02
gyulor_pdm_1250-frames,core_area_um2,64556.4
gyulor_pdm_1250-frames,die_area_um2,67122.5
gyulor_pdm_1250-frames,excepted_endpoints,16
gyulor_pdm_1250-frames,exceptions,12
gyulor_pdm_1250-frames,hold_slack_ns,0.00989
gyulor_pdm_1250-frames,max_delays_ns,2.4
gyulor_pdm_1250-frames,period_ns,0.8
gyulor_pdm_1250-frames,power_mw,80.9745
gyulor_pdm_1250-frames,setup_slack_ns,0.017019
gyulor_pdm_1250-frames,synth_cells,50178
gyulor_pdm_1250-frames,timed_endpoints,84912
gyulor_pdm_1250-frames,wire_length_um,600368
gyulor_pdm_1250-spares,bench_cycles,39121
gyulor_pdm_1250-spares,bench_latency_cycles,6184
gyulor_pdm_1250-spares,bench_pixels_per_kcycle,2000
gyulor_pdm_1250-spares,bench_workload_end_ns,31187
gyulor_pdm_1250-spares,bench_workload_first_output_ns,4973
gyulor_pdm_1250-spares,bench_workload_start_ns,26
gyulor_pdm_1250-spares,cell_area_um2,9871.16
gyulor_pdm_1250-spares,core_area_um2,64556.4
gyulor_pdm_1250-spares,die_area_um2,67122.5
gyulor_pdm_1250-spares,excepted_endpoints,16
gyulor_pdm_1250-spares,exceptions,12
gyulor_pdm_1250-spares,hold_slack_ns,0.00989
gyulor_pdm_1250-spares,max_delays_ns,2.4
gyulor_pdm_1250-spares,period_ns,0.8
gyulor_pdm_1250-spares,power_mw,81.7874
gyulor_pdm_1250-spares,setup_slack_ns,0.017013
gyulor_pdm_1250-spares,synth_cells,50178
gyulor_pdm_1250-spares,timed_endpoints,84912
gyulor_pdm_1250-spares,wire_length_um,605080
