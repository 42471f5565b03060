# Scan chains stitched by location, then the constraints checked on the full netlist

source flow/scripts/settings.tcl
read_db $build/3_1_global_place.odb
set block [ord::get_db_block]

# flip-flops by the centre of their placement
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]

# The die is cut into as many vertical strips as chains, with equal counts. Each
# chain climbs its strip's west half and comes back down its east half, so both of
# its ends lie near the south edge where the scan pins are.
set count [llength $flops]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low. The port moves to the last flop's output, and the tie
  # and the buffers that carried it go once nothing else reads them.
  # A buffer stands between the last flip-flop and the port, as on every other output, placed at that flip-flop
  # for detailed placement to legalise.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  set last [[lindex $order end 0] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
  set dead [list $old]
  while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend dead [$pin getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  puts "chain $chain: $length flip-flops"
}

write_db $build/3_2_scan_chains.odb

# Every endpoint must be constrained, and every name in the SDC must match.
read_corners
read_sdc_strict constraints/flow.sdc
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
if {[string trim $log] ne ""} {
  error "check_setup found unconstrained or unclocked logic"
}
