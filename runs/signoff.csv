name,figure,value
minke,bench_idle_end_ns,1101
minke,bench_idle_start_ns,18
minke,bench_jet_interval_cycles,40
minke,bench_latency_cycles,182
minke,bench_ring_latency_cycles,3
minke,bench_steady_end_ns,4566
minke,bench_steady_start_ns,483
minke,cell_area_um2,22856.1
minke,core_area_um2,44293.6
minke,die_area_um2,46403.1
minke,excepted_endpoints,0
minke,exceptions,2
minke,hold_slack_ns,0.000972
minke,period_ns,0.941
minke,power_mw,105.346
minke,setup_slack_ns,0.004529
minke,synth_cells,157863
minke,timed_endpoints,67576
minke,wire_length_um,951597
