# Placed minke_l3 at SS and a global-route congestion estimate, read from the copy's folder

source flow/scripts/settings.tcl
read_corners
read_db $::env(REPORT_DB)
read_sdc_strict constraints/flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(REPORT_DIR)
file mkdir $reports

# setup at SS
estimate_parasitics -placement
puts [format "setup at SS: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::endpoint_violation_count max]]

# The worst path of each of the 20 worst endpoints, in ns as sign-off's reports have them, which
# scripts/worst_paths.py reads.
set_cmd_units -time ns
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 4 > $reports/setup_ss.rpt

# The same layer adjustments as the flow's global route. Overflow is allowed, so that the map shows where the
# demand stands rather than stopping at the first congested region.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.4
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
