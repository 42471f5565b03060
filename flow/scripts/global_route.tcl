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

# A register clock pin far from its tree driver gets a buffer of the tree's own beside it. On the third pass the
# tree builder hung the reset input's register, at the south edge, straight on a net of the tree's third level 84 um
# away, and its clock slew at TT was 65.2 ps against sign-off's 60; no other register lay more than 45 um from its
# driver (record *Third routed pass*). This comes ahead of the first global route, which then takes the new net:
# inserted inside the incremental route, the repair stopped on the parasitics' state (EST-0104).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_loads {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  set driver_box [$driver getBBox]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])) / double($dbu)}]
    if {$distance > 50.0} {
      lappend far_loads [list $iterm $driver $distance]
    }
  }
}
set far_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set far_index 0
foreach entry $far_loads {
  lassign $entry iterm driver distance
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $far_master clkbuf_far_$far_index]
  set buffer_net [odb::dbNet_create $block clknet_far_$far_index]
  $buffer_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "%s/CLK: %.1f um from %s on %s; buffer %s beside it" [$inst getName] $distance \
    [$driver getName] [$net getName] [$buffer getName]]
  incr far_index
}
puts "clock pins far from their driver: $far_index buffered"
detailed_placement
check_placement -verbose

file mkdir $build/reports
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/congestion.rpt

estimate_parasitics -global_routing
puts [format "before repair: setup at SS: WNS %.1f ps, TNS %.1f ps; hold at FF: WNS %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min]]

# Repair against the global route's parasitics, and an incremental route of what changed. In the first routed
# pass, setup was 36 ps worse once routed and extracted than at global route, and hold at FF lost 9 ps from the
# clock tree to the routed design (runs/routed-pass.rst), hence the margins. The fixed-schedule seeder's first
# layout lost 20.9 ps of setup from global route (-46.1 ps) to the routed database (-67.0 ps), so the setup
# margin is 20 ps (10 before). A congested incremental route
# stopped the stage there (GRT-0116); its overflow is now left to the detailed router and read from its report.
global_route -start_incremental
# Slew is repaired to 20% under the Liberty limit of 320 ps: the second pass's routed and extracted slews came out
# up to 11% over the limit on 17 pins that this repair, without a margin, had passed (run record *Second routed
# pass*). On that pass's final database, 191 pins lay above 272 ps.
repair_design -slew_margin 20
repair_timing -setup -hold -setup_margin 20 -hold_margin 8 -verbose
# Timing repair does not keep the slew limit behind it: on the global-routed database of the fixed-schedule
# seeder's first layout, after this repair, the net seed_addr[2] (a BUFx2 to eight lane pins) read 564 ps at SS
# against 320, and it stayed at 383 ps once routed, where the ECO stage has no larger drive that keeps its vias.
# The slew repair therefore runs again after it.
repair_design -slew_margin 20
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
