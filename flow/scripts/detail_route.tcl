# Detailed route along the global guides

source flow/scripts/late_settings.tcl
read_db $build/5_1_grt.odb
set_thread_count $route_threads

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build/reports/route_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $build/reports/antenna_route.rpt
write_db $build/5_route.odb
