# Pin-order file of the loaded block: side, layer and offset along the edge of every signal pin

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin $name has [llength $boxes] shapes, where the pin-order file expects one"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  # the edge that the shape touches
  if {[$box xMin] == [$die xMin]} {
    set side west
    set offset $y
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set offset $y
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set offset $x
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    set offset $x
  } else {
    error "pin $name is not on the die edge"
  }
  lappend pins [list $side [expr {$offset / $dbu}] [[$box getTechLayer] getName] $name]
}

# west and east from south to north, south and north from west to east
set sides {west 0 east 1 south 2 north 3}
set pins [lsort -command {apply {{a b} {
  upvar #0 sides sides
  set by_side [expr {[dict get $sides [lindex $a 0]] - [dict get $sides [lindex $b 0]]}]
  if {$by_side} { return $by_side }
  expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}
}}} $pins]

set out [open $pin_order_file w]
puts $out "# [$block getName] pin order from $pin_order_source, written by scripts/pin_order.tcl: pin side layer offset_um"
foreach pin $pins {
  lassign $pin side offset layer name
  puts $out [format "%-14s %-5s %-3s %9.3f" $name $side $layer $offset]
}
close $out
puts "pin order: [llength $pins] pins in $pin_order_file"
