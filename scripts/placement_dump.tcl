# Instance boxes of a database by top-level unit, for the layout picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_TSV) w]

proc box {rect} {
  global dbu
  return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
    [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}

puts $out "die\t-\t[box [$block getDieArea]]"
puts $out "core\t-\t[box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} continue
  # fill and decap of the final database cover the gaps and would hide the units
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set kind tap
  } else {
    set kind cell
  }
  # g_lane[2].u_lane/... belongs to lane 2, u_seeder/... to the seeder
  set name [$inst getName]
  if {[regexp {^g_lane\\?\[(\d)\\?\]} $name -> lane]} {
    set unit lane$lane
  } elseif {[regexp {^(u_[a-z]+)/} $name -> top]} {
    set unit $top
  } else {
    set unit top
  }
  puts $out "$kind\t$unit\t[box [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    puts $out "pin\t[$bterm getName]\t[box [$pin getBBox]]"
  }
}
close $out
