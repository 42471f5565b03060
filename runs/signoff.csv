name,figure,value
minke,bench_idle_end_ns,1101
minke,bench_idle_start_ns,18
minke,bench_jet_interval_cases_cycles,39
minke,bench_jet_interval_cycles,40
minke,bench_jet_interval_dispatch_cycles,40
minke,bench_jet_interval_slowest_cycles,38
minke,bench_latency_cycles,173
minke,bench_ring_latency_cycles,3
minke,bench_steady_end_ns,4641
minke,bench_steady_start_ns,656
minke,cell_area_um2,23133.9
minke,core_area_um2,44749.6
minke,die_area_um2,47239.2
minke,excepted_endpoints,0
minke,exceptions,2
minke,hold_slack_ns,0.000764
minke,period_ns,0.941
minke,power_mw,108.234
minke,setup_slack_ns,0.00416
minke,synth_cells,159507
minke,timed_endpoints,67468
minke,wire_length_um,941859
minke_eco1,bench_idle_end_ns,1101
minke_eco1,bench_idle_start_ns,18
minke_eco1,bench_jet_interval_cycles,40
minke_eco1,bench_latency_cycles,182
minke_eco1,bench_ring_latency_cycles,3
minke_eco1,bench_steady_end_ns,4566
minke_eco1,bench_steady_start_ns,483
minke_eco1,cell_area_um2,22856.7
minke_eco1,core_area_um2,44293.6
minke_eco1,die_area_um2,46403.1
minke_eco1,excepted_endpoints,0
minke_eco1,exceptions,2
minke_eco1,hold_slack_ns,0.000972
minke_eco1,period_ns,0.941
minke_eco1,power_mw,105.346
minke_eco1,setup_slack_ns,0.004529
minke_eco1,synth_cells,157830
minke_eco1,timed_endpoints,67576
minke_eco1,wire_length_um,951617
