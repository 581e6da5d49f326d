name,figure,value
aniso_accumulator,bench_last_probe_latency_cycles,10
aniso_accumulator,bench_probes_per_kcycle,1425
aniso_accumulator,bench_single_texels_per_kcycle,1000
aniso_accumulator,bench_workload_window_end_ns,17169
aniso_accumulator,bench_workload_window_start_ns,2169
aniso_accumulator,cell_area_um2,7460.44
aniso_accumulator,core_area_um2,14124.3
aniso_accumulator,die_area_um2,14653.4
aniso_accumulator,excepted_endpoints,584
aniso_accumulator,exceptions,22
aniso_accumulator,hold_slack_ns,0.001363
aniso_accumulator,max_delays_ns,1.25
aniso_accumulator,period_ns,1.25
aniso_accumulator,power_mw,64.6784
aniso_accumulator,setup_slack_ns,0.019898
aniso_accumulator,synth_cells,52811
aniso_accumulator,timed_endpoints,25352
aniso_accumulator,wire_length_um,293147
aniso_accumulator_eco1,bench_last_probe_latency_cycles,10
aniso_accumulator_eco1,bench_probes_per_kcycle,1425
aniso_accumulator_eco1,bench_single_texels_per_kcycle,1000
aniso_accumulator_eco1,bench_workload_window_end_ns,17169
aniso_accumulator_eco1,bench_workload_window_start_ns,2169
aniso_accumulator_eco1,cell_area_um2,7437.05
aniso_accumulator_eco1,core_area_um2,14124.3
aniso_accumulator_eco1,die_area_um2,14653.4
aniso_accumulator_eco1,excepted_endpoints,584
aniso_accumulator_eco1,exceptions,22
aniso_accumulator_eco1,hold_slack_ns,0.001183
aniso_accumulator_eco1,max_delays_ns,1.25
aniso_accumulator_eco1,period_ns,1.25
aniso_accumulator_eco1,power_mw,64.6548
aniso_accumulator_eco1,setup_slack_ns,0.013164
aniso_accumulator_eco1,synth_cells,52558
aniso_accumulator_eco1,timed_endpoints,25352
aniso_accumulator_eco1,wire_length_um,294891
