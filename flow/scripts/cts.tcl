# Clock tree from the south clk pin through the unit clock gates, SRAMs on buffers beside their lane's leaves

source flow/scripts/late_settings.tcl
read_corners
read_db $build/3_place.odb
read_sdc_strict constraints/flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# The platform gives clock wires 51 ohm/um, while the tree is routed on M5 to M7,
# where M5 has about 19. The tree would otherwise be built for wires three times too slow.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, which clocks an SRAM far
# ahead of the lane's flip-flops that launch its address and data. The SRAM clock
# pins are taken off their nets here and hung beside a leaf of the same net's tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# leaf nets below a net: nets that reach flip-flop clock pins through tree buffers only
set tree_masters [concat $clock_root_buffer $clock_buffers]
proc leaf_nets {net} {
  global tree_masters
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $tree_masters [[$inst getMaster] getName]] >= 0} {
        # dummy loads of the tree builder drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set has_sink 1
      }
    }
    if {$has_sink} { lappend leaves $current }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own, of the master that drives the leaf net nearest its clock pin and on that
# leaf's input net, so that it is clocked at about the leaf's time. Hung on the leaf net itself, as in the second
# pass, the SRAM's pin and wire loaded that leaf, and in the trial of the split context gate the SRAM pins and the
# bank registers on the same leaves were the latest sinks of the routed tree (run record *Clock tree*).
set dbu [$block getDbUnitsPerMicron]
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry inst net_name
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best {}
  set best_driver {}
  set best_distance {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "clock net $net_name of [$inst getName] is gone after the tree" }
  foreach leaf [leaf_nets $net] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_driver [$iterm getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no leaf net below $net_name for [$inst getName]" }
  set master [$best_driver getMaster]
  if {[lsearch -exact $tree_masters [$master getName]] < 0} {
    error "leaf net [$best getName] of [$inst getName] is driven by [$master getName], not a tree buffer"
  }
  set parent [[$best_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master sram_clkbuf_$sram_index]
  set buffer_net [odb::dbNet_create $block sram_clk_$sram_index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  # outside the macro, on the side of its clock pin; the detailed placement below legalises it
  set macro_box [$inst getBBox]
  set gap [expr {int(3.0 * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clk on %s (%s) from %s, beside leaf driver %s %.1f um away" [$inst getName] \
    [$buffer_net getName] [$master getName] [$parent getName] [$best_driver getName] \
    [expr {$best_distance / double($dbu)}]]
  incr sram_index
}
# A buffer beside the clk pin. The pin's driving cell (the SDC's BUFx2) otherwise drives the whole wire to the
# tree's root at the middle of the die: on the head's previous layout that net read 19 fF, a 129 ps slew and
# 68 ps of delay at SS, and the root buffer took 42 ps behind that slew (runs/seeder-schedule.rst). The new buffer
# takes every load of the pin's net, so the tree below is unchanged and every sink moves by the same time.
set clk_port [$block findBTerm clk]
if {$clk_port eq "NULL"} { error "no clk port" }
set port_net [$clk_port getNet]
set port_master [[ord::get_db] findMaster $clock_root_buffer]
set port_buffer [odb::dbInst_create $block $port_master clkbuf_port]
set port_buffer_net [odb::dbNet_create $block clk_port_buffered]
$port_buffer_net setSigType CLOCK
set port_loads {}
foreach iterm [$port_net getITerms] { lappend port_loads $iterm }
if {![llength $port_loads]} { error "the clk port drives nothing after the tree" }
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $port_buffer_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $port_buffer_net
set ndr [$port_net getNonDefaultRule]
if {$ndr ne "NULL"} { $port_buffer_net setNonDefaultRule $ndr }
set port_box [$clk_port getBBox]
set core_box [$block getCoreArea]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2 - [$port_master getWidth] / 2}]
set y [expr {max([$port_box yMax], [$core_box yMin])}]
if {[$port_box yMin] > [$core_box yMax]} { set y [expr {[$core_box yMax] - [$port_master getHeight]}] }
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
puts [format "clk pin buffer %s (%s) at %.2f, %.2f um drives %d loads of the pin's net" [$port_buffer getName] \
  [$port_master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $port_loads]]

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Port budgets follow the tree: the SDC is read again with the tree built, so that
# at_mean_arrival gives a reference pin, then setup and hold are repaired.
set ::clock_tree_built 1
read_sdc_strict constraints/flow.sdc
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect
write_db $build/4_cts.odb

estimate_parasitics -placement
report_clock_skew -corner slow
report_clock_skew -corner fast
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast -format full_clock_expanded
puts [format "setup at SS: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts [format "hold at FF: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
report_design_area
