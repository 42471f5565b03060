# Slew ECO, placement half: each net that the ECO stage leaves over the slew limit (its driver has no faster twin
# and no larger drive that fits with its vias kept) gets a strong buffer beside its driver. The driver then drives
# only the buffer over a new short net, and the buffer drives the old net's loads. Both nets are routed by
# eco/scripts/route.py with every other net held as it is, so nothing else in the layout moves.
#
# On the first layouts of the fixed-schedule seeder this was seed_addr[2]: a BUFx2 in the scheduler that carried a
# constant to two AO21 inputs in each of the four lanes, at the die's four corners, read 448.6 ps at SS against 320
# after the ECO stage (run record *A fixed-schedule seeder for four lanes*). The floorplan now gives each constant
# load a tie cell of its own, so that net no longer exists; the stage stays for any net that the ECO stage leaves.
#
# Writes $build/5_4_slew_place.odb and $build/slew_changed_nets.txt (empty when no pin is over the limit).

source flow/scripts/late_settings.tcl
source flow/scripts/vt_repair.tcl
read_corners
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_sdc_strict constraints/flow.sdc
set_propagated_clock [all_clocks]
# the routed database's parasitics: the ECO stage changed Vt only, which leaves every wire as it was
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef

set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
if {$buffer_master eq "NULL"} {
  error "eco_slew_buffer: no master BUFx16f_ASAP7_75t_SL"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# at most this far from its driver, so that the new net stays short
set max_distance [expr {10 * $dbu}]

set changed {}
set drivers {}
foreach entry [vt_slew_violators slow] {
  lassign $entry pin slew limit
  set driver [vt_slew_driver $pin]
  if {$driver eq "NULL"} {
    error "eco_slew_buffer: $pin ($slew ps) has no driver"
  }
  if {[lsearch -exact $drivers $driver] < 0} {
    lappend drivers $driver
  }
  puts "eco_slew_buffer: $pin $slew ps against $limit, driven by [$driver getName] ([[$driver getMaster] getName])"
}

set index 0
foreach driver $drivers {
  if {![vt_logic $driver]} {
    error "eco_slew_buffer: [$driver getName] drives a clock or is no logic cell"
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    error "eco_slew_buffer: [$driver getName] has [llength $outputs] connected outputs"
  }
  set output [lindex $outputs 0]
  set net [$output getNet]
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    error "eco_slew_buffer: [$net getName] is not a plain signal net"
  }
  set name [format eco_slew_buffer_%d $index]
  set new_net_name [format eco_slew_net_%d $index]
  if {[$block findInst $name] ne "NULL" || [$block findNet $new_net_name] ne "NULL"} {
    error "eco_slew_buffer: $name or $new_net_name exists already"
  }
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set new_net [odb::dbNet_create $block $new_net_name]
  $new_net setSigType SIGNAL
  # the old net keeps its loads and takes the buffer as its driver; its wire goes, since its driver moved
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $output disconnect
  $output connect $new_net
  [$buffer findITerm A] connect $new_net
  [$buffer findITerm Y] connect $net

  # beside the driver, legalised with every other cell locked
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  lassign [$buffer getLocation] bx by
  set distance [expr {abs($bx - $x) + abs($by - $y)}]
  if {$distance > $max_distance} {
    error [format "eco_slew_buffer: %s legalised %.1f um from %s" $name [expr {double($distance) / $dbu}] \
      [$driver getName]]
  }
  puts [format "eco_slew_buffer: %s (%s) at %.3f %.3f, %.1f um from %s; %s drives it over %s and it drives %s" \
    $name [$buffer_master getName] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] \
    [expr {double($distance) / $dbu}] [$driver getName] [$driver getName] $new_net_name [$net getName]]
  lappend changed [$net getName] $new_net_name
  incr index
}
global_connect
check_placement -verbose

set file [open $build/slew_changed_nets.txt w]
foreach name $changed {
  puts $file $name
}
close $file
puts "eco_slew_buffer: [llength $drivers] buffers inserted, [llength $changed] nets to route"
write_db $build/5_4_slew_place.odb
