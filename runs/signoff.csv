name,figure,value
minke,bench_idle_end_ns,1101
minke,bench_idle_start_ns,18
minke,bench_jet_interval_cycles,40
minke,bench_latency_cycles,182
minke,bench_ring_latency_cycles,3
minke,bench_steady_end_ns,4564
minke,bench_steady_start_ns,483
minke,cell_area_um2,28273.2
minke,core_area_um2,54703
minke,die_area_um2,56928.7
minke,excepted_endpoints,0
minke,exceptions,2
minke,hold_slack_ns,-0.004866
minke,period_ns,0.941
minke,power_mw,107.772
minke,setup_slack_ns,-0.084596
minke,synth_cells,194855
minke,timed_endpoints,67978
minke,wire_length_um,1.03076e+06
