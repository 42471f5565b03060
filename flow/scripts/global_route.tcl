# Global route on M2 to M7, repair, antenna check

source flow/scripts/late_settings.tcl
read_corners
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc_strict constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# M8 and M9 carry only the grid. Every signal layer keeps a quarter of its
# tracks back for the detailed router, and M2 more, because most pin access
# starts there.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.4
file mkdir $build/reports
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/congestion.rpt

estimate_parasitics -global_routing
puts [format "before repair: setup at SS: WNS %.1f ps, TNS %.1f ps; hold at FF: WNS %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]

# Repair against the global route's parasitics, and an incremental route of what changed. In the first routed
# pass, setup was 36 ps worse once routed and extracted than at global route, and hold at FF lost 9 ps from the
# clock tree to the routed design (runs/routed-pass.rst), hence the margins. A congested incremental route
# stopped the stage there (GRT-0116); its overflow is now left to the detailed router and read from its report.
global_route -start_incremental
# Slew is repaired to 20% under the Liberty limit of 320 ps: the second pass's routed and extracted slews came out
# up to 11% over the limit on 17 pins that this repair, without a margin, had passed (run record *Second routed
# pass*). On that pass's final database, 191 pins lay above 272 ps.
repair_design -slew_margin 20
repair_timing -setup -hold -setup_margin 10 -hold_margin 8 -verbose
# The repair leaves its new and resized cells where it put them: in the second pass, 556 of them overlapped
# their neighbours, and the detailed router stopped near 490 markers, most of them M1 shorts at those cells
# (runs/second-pass.rst). They are legalised here, so that the incremental route takes their final places.
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
puts [format "after repair: setup at SS: WNS %.1f ps, TNS %.1f ps; hold at FF: WNS %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]

# The kit's LEF carries no antenna values, so this only confirms that nothing is judged here.
check_antennas -report_file $build/reports/antenna_grt.rpt

global_connect
write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast -format full_clock_expanded
report_clock_skew -corner slow
puts [format "setup at SS: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts [format "hold at FF: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
report_design_area
