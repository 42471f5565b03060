# Three abstracts of minke abutted west to east, and a check that their chain pins meet

set platform $::env(FLOW_HOME)/platforms/asap7
set lef $::env(ROW_LEF)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
read_verilog row/minke_row.v
link_design minke_row
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster minke]
set width [$master getWidth]
set height [$master getHeight]

# die of the row, instances edge to edge
$block setDieArea [odb::new_Rect 0 0 [expr {3 * $width}] $height]
foreach name {u0 u1 u2} index {0 1 2} {
  place_inst -name $name -location [list [expr {$index * $width / $dbu}] 0] -status FIRM
}
puts [format "row: three %.3f x %.3f um abstracts from %s, die %.3f x %.3f um" \
  [expr {$width / $dbu}] [expr {$height / $dbu}] $lef [expr {3 * $width / $dbu}] [expr {$height / $dbu}]]

# absolute shapes of one instance pin, as {layer xMin yMin xMax yMax}; instances are placed unturned
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is turned ([$inst getOrient])"
  }
  lassign [$inst getOrigin] x y
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $shapes
}

# Every top net between two instances must join an east pin of one to a west pin
# of the next by abutment: same layer, same span, edges touching. The scan chains
# leave on the south edge and are routed at the row level, so they are only counted.
set met 0
set routed 0
set failures {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} continue
  lassign $iterms first second
  set driver [expr {[$first isOutputSignal] ? $first : $second}]
  set load [expr {$driver eq $first ? $second : $first}]
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  if {[string match scan_* [[$driver getMTerm] getName]]} {
    incr routed
    continue
  }
  set driver_shapes [pin_shapes $driver]
  set load_shapes [pin_shapes $load]
  if {[llength $driver_shapes] != 1 || [llength $load_shapes] != 1} {
    lappend failures "$driver_name and $load_name: [llength $driver_shapes] and [llength $load_shapes] shapes, expected one each"
    continue
  }
  lassign [lindex $driver_shapes 0] driver_layer driver_x0 driver_y0 driver_x1 driver_y1
  lassign [lindex $load_shapes 0] load_layer load_x0 load_y0 load_x1 load_y1
  if {$driver_layer ne $load_layer || $driver_y0 != $load_y0 || $driver_y1 != $load_y1 || $driver_x1 != $load_x0} {
    lappend failures [format "%s (%s, x %.3f, y %.3f to %.3f) does not meet %s (%s, x %.3f, y %.3f to %.3f)" \
      $driver_name $driver_layer [expr {$driver_x1 / $dbu}] [expr {$driver_y0 / $dbu}] [expr {$driver_y1 / $dbu}] \
      $load_name $load_layer [expr {$load_x0 / $dbu}] [expr {$load_y0 / $dbu}] [expr {$load_y1 / $dbu}]]
    continue
  }
  incr met
}

# instance boxes share their edges exactly
foreach west {u0 u1} east {u1 u2} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  if {[$west_box xMax] != [$east_box xMin] || [$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
    lappend failures "$west and $east do not abut"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
set expected [expr {2 * (147 + 31)}]
if {$met != $expected} {
  lappend failures "pins met"
  puts "FAIL $met chain connections met by abutment, expected $expected"
}
puts "row abutment: $met chain connections met by abutment, $routed scan connections left to row routing"
write_db $::env(ROW_DB)
if {[llength $failures]} {
  error "row abutment: [llength $failures] failures"
}
