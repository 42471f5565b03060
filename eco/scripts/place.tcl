# ECO 1 placement: the new cells go into free sites beside the decode, with every released cell locked

source flow/scripts/settings.tcl
read_db $::env(ECO_EDIT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set new_cells {}
foreach inst [$block getInsts] {
  if {[string match u_config/eco_* [$inst getName]]} {
    lappend new_cells $inst
  }
}

# Each new cell starts at the mean place of the cells that it connects to.
foreach inst $new_cells {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  lappend starts [$inst getName] [expr {$x / $count}] [expr {$y / $count}]
}

# Final fill takes every free site, so the fill and decaps near the new cells make way. Those that the new cells do
# not overlap go back in their places, with their names, and the rest of the freed sites are filled after routing.
set margin [expr {1 * $dbu}]
set xs {}
set ys {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set x_low [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set x_high [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y_low [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set y_high [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
set removed {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
    lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts [format "eco: %d fill and decap cells removed in %.2f to %.2f by %.2f to %.2f um" [llength $removed] \
  [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] \
  [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}]]

# Released cells are locked while the placer runs, and get their status back afterwards.
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}

set freed {}
foreach fill $removed {
  lassign $fill name master x y orient status
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  foreach cell $new_cells {
    set cell_box [$cell getBBox]
    if {[$box xMax] > [$cell_box xMin] && [$box xMin] < [$cell_box xMax] &&
        [$box yMax] > [$cell_box yMin] && [$box yMin] < [$cell_box yMax]} {
      lappend freed $name
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "eco: [expr {[llength $removed] - [llength $freed]}] fill and decap cells put back, [llength $freed] left out"
check_placement -verbose

foreach {name x y} $starts {
  lassign [[$block findInst $name] getLocation] placed_x placed_y
  puts [format "eco: %s at %.3f %.3f um, %.3f um from its start" $name \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] \
    [expr {double(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]]
}
set file [open $::env(ECO_REMOVED_FILL) w]
puts $file [join $freed \n]
close $file
write_db $::env(ECO_PLACE_DB)
