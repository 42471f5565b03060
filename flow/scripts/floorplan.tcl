# Outline, rows and tracks of minke

source flow/scripts/settings.tcl
read_db $build/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and SRAM area, flip-flops at the size of their scan cells
set cell_area 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {($cell_area + $sram_area) / $utilization}]
puts [format "cells %.1f um2 (%d flip-flops as scan cells), SRAM %.1f um2, core %.1f um2" \
  $cell_area $flops $sram_area $core_area]

# The bottom core edge sits on a common multiple of the row height (0.27) and the M4
# pitch (0.048), so the south SRAMs' pins land on M4 tracks when they sit flush with
# it. The north SRAMs are flipped and need their origin at 0.024 on that pitch, which
# holds for a row count of 4 modulo 8. Rows grow in steps of 8 until the widest core
# that the die allows at that height (side margins as wide as the top and bottom ones,
# on a 0.216 um step) holds the area. The die stays within the specification's outline
# (die_area_max): where 54% would need more, the rows stop at the largest count within
# it and the cells fill a little more of the core.
set row_height 0.27
set margin_y 2.16
proc die_for {rows} {
  global row_height margin_y aspect_ratio
  set die_height [expr {$row_height * $rows + 2 * $margin_y}]
  return [list [expr {$die_height / $aspect_ratio}] $die_height]
}
proc widest_core {rows} {
  global margin_y
  lassign [die_for $rows] die_width
  return [expr {0.216 * floor(($die_width - 2 * $margin_y) / 0.216 + 1e-6)}]
}
proc die_area {rows} {
  lassign [die_for $rows] width height
  return [expr {$width * $height}]
}
set rows 4
while {[widest_core $rows] * $row_height * $rows < $core_area} {
  if {[die_area [expr {$rows + 8}]] > $die_area_max} {
    puts [format "rows held at %d by the outline limit of %.0f um2" $rows $die_area_max]
    break
  }
  incr rows 8
}
set core_height [expr {$row_height * $rows}]
lassign [die_for $rows] die_width die_height

# Width on a 0.216 step (twice the 0.108 that sites and M1 share), side margins
# taking up the rest of the die.
set core_width [expr {0.216 * round($core_area / $core_height / 0.216)}]
if {$core_width > [widest_core $rows]} { set core_width [widest_core $rows] }
set margin_x [expr {($die_width - $core_width) / 2}]
puts [format "die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, %d rows, cells and SRAMs %.2f%% of the core" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# One tie cell for each constant input. Synthesis leaves one tie cell a module, and a kept module's constant rows
# made nets of up to 930 pins whose 9 ns slew broke the slew limit and slowed the cells behind them by up to
# 330 ps (runs/routed-pass.rst). The new cells are placed with the rest.
# Synthesis also buffers a constant that leaves a module through a port. Such a buffer drove seed_addr[2], a
# constant 0 at four lanes, from the scheduler to eight pins in the four lanes at the die's corners, and its wire
# alone broke the slew limit after routing (runs/seeder-schedule.rst). The buffers go first, a chain of them in
# turns, so that the tie cells below reach every constant load.
read_corners
proc tie_fed_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [get_cells [$inst getName]]
        break
      }
    }
  }
  return $found
}
for {set turn 1} {$turn <= 8} {incr turn} {
  set buffers [tie_fed_buffers]
  if {![llength $buffers]} break
  puts "turn $turn: [llength $buffers] buffers behind tie cells removed"
  remove_buffers {*}$buffers
}
set buffers [tie_fed_buffers]
if {[llength $buffers]} {
  error "[llength $buffers] buffers behind tie cells are left, [get_full_name [lindex $buffers 0]] among them"
}
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
# The repair puts each new tie cell where its load stands, and no cell is placed yet: leave them to placement.
foreach inst [$block getInsts] {
  if {[regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

write_db $build/2_1_floorplan.odb
