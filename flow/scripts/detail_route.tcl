# Detailed route along the global guides

source flow/scripts/late_settings.tcl
read_db $build/5_1_grt.odb

# The router keeps every region of one checkerboard colour (a quarter of the die in the first pass) in memory
# until that colour is done, whatever the thread count: about 1.6 GB for each percent of the first pass on this
# design, so the first pass peaks above the machine's 47 GB and needs swap (runs/first-route.rst). The thread
# count sets only the time; it is fixed so that runs repeat.
set_thread_count 12

# The pass count is bounded so that a run that stops converging still ends with a database to read.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 30 -verbose 1
check_antennas -report_file $build/reports/antenna_route.rpt
write_db $build/5_route.odb
