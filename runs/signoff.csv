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
minke,cell_area_um2,23134.2
minke,core_area_um2,44549
minke,die_area_um2,46403.1
minke,excepted_endpoints,0
minke,exceptions,2
minke,hold_slack_ns,0.003299
minke,period_ns,0.941
minke,power_mw,108.212
minke,setup_slack_ns,0.00337
minke,synth_cells,159507
minke,timed_endpoints,67468
minke,wire_length_um,941436
minke_eco1,bench_idle_end_ns,1101
minke_eco1,bench_idle_start_ns,18
minke_eco1,bench_jet_interval_cases_cycles,39
minke_eco1,bench_jet_interval_cycles,40
minke_eco1,bench_jet_interval_dispatch_cycles,40
minke_eco1,bench_jet_interval_slowest_cycles,38
minke_eco1,bench_latency_cycles,173
minke_eco1,bench_ring_latency_cycles,3
minke_eco1,bench_steady_end_ns,4641
minke_eco1,bench_steady_start_ns,656
minke_eco1,cell_area_um2,23134.8
minke_eco1,core_area_um2,44549
minke_eco1,die_area_um2,46403.1
minke_eco1,excepted_endpoints,0
minke_eco1,exceptions,2
minke_eco1,hold_slack_ns,0.003004
minke_eco1,period_ns,0.941
minke_eco1,power_mw,108.213
minke_eco1,setup_slack_ns,0.00337
minke_eco1,synth_cells,159474
minke_eco1,timed_endpoints,67468
minke_eco1,wire_length_um,941938
minke_l3,bench_idle_end_ns,1101
minke_l3,bench_idle_start_ns,18
minke_l3,bench_jet_interval_cases_cycles,50
minke_l3,bench_jet_interval_cycles,52
minke_l3,bench_jet_interval_dispatch_cycles,51
minke_l3,bench_jet_interval_slowest_cycles,52
minke_l3,bench_latency_cycles,185
minke_l3,bench_ring_latency_cycles,3
minke_l3,bench_steady_end_ns,5854
minke_l3,bench_steady_start_ns,709
minke_l3,cell_area_um2,20144.7
minke_l3,core_area_um2,38544.9
minke_l3,die_area_um2,40759.6
minke_l3,excepted_endpoints,0
minke_l3,exceptions,2
minke_l3,hold_slack_ns,0.000731
minke_l3,period_ns,0.941
minke_l3,power_mw,87.7013
minke_l3,setup_slack_ns,0.002113
minke_l3,synth_cells,139785
minke_l3,timed_endpoints,60398
minke_l3,wire_length_um,799004
