name,figure,value
minke,bench_idle_end_ns,1101
minke,bench_idle_start_ns,18
minke,bench_jet_interval_cycles,40
minke,bench_latency_cycles,182
minke,bench_ring_latency_cycles,3
minke,bench_steady_end_ns,4564
minke,bench_steady_start_ns,483
minke,cell_area_um2,22955.1
minke,core_area_um2,44395.8
minke,die_area_um2,46403.1
minke,excepted_endpoints,0
minke,exceptions,2
minke,hold_slack_ns,0.004218
minke,period_ns,0.941
minke,power_mw,105.263
minke,setup_slack_ns,0.005295
minke,synth_cells,158452
minke,timed_endpoints,67576
minke,wire_length_um,956477
