# Vt recovery: swap SLVT logic cells to their LVT twins where setup slack allows, until the SLVT share of the
# standard cells is at most `target` percent. The twins share footprint and pins, so the swap needs no placement
# or routing change.
#
# A swapped cell stays LVT only if the worst setup slack through it is still at least `margin` ps once its batch
# is swapped; otherwise it goes back to SLVT. A path below the margin after a batch has every swapped cell on it
# below the margin too, so all of them go back: no path that runs through a kept swap ends below the margin, and
# paths already below it keep their slack, up to the small change in load that a twin's input pins put on their
# drivers. Hold only gains, since LVT is slower. The timer must hold the mode's constraints and parasitics.

proc vt_logic_cell {master} {
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    return 0
  }
  return [regexp {_ASAP7_75t_(L|R|SL)$} $name]
}

proc vt_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc vt_worst_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_recover {target margin batch} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set total 0
  set slvt {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![vt_logic_cell $master]} {
      continue
    }
    incr total
    if {[regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
      # The clock tree is SLVT by choice, and its pins carry no data slack: it stays as built.
      if {[vt_drives_clock $inst]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_L]
      if {$twin eq "NULL"} {
        continue
      }
      lappend slvt [list $inst $twin]
    }
  }
  set count_slvt [llength $slvt]
  set needed [expr {$count_slvt - int(floor($target / 100.0 * $total))}]
  puts [format "vt_recover: %d logic cells, %d SLVT (%.2f%%); %d to swap for %.1f%%" \
    $total $count_slvt [expr {100.0 * $count_slvt / $total}] [expr {max($needed, 0)}] $target]
  set wns0 [sta::worst_slack -max]
  set tns0 [sta::total_negative_slack -max]
  if {$needed <= 0} {
    return 0
  }

  # candidates, the most slack first
  set candidates {}
  foreach pair $slvt {
    set slack [vt_worst_slack [lindex $pair 0]]
    if {$slack >= 2 * $margin} {
      lappend candidates [list $slack {*}$pair]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "vt_recover: [llength $candidates] SLVT cells with at least [expr {2 * $margin}] ps of setup slack"

  set kept 0
  set returned 0
  set next 0
  while {$kept < $needed && $next < [llength $candidates]} {
    set size [expr {min($batch, $needed - $kept)}]
    set swapped {}
    foreach entry [lrange $candidates $next [expr {$next + $size - 1}]] {
      lassign $entry slack inst twin
      set old [$inst getMaster]
      $inst swapMaster $twin
      lappend swapped [list $inst $old]
    }
    incr next $size
    set back {}
    foreach pair $swapped {
      lassign $pair inst old
      if {[vt_worst_slack $inst] < $margin} {
        lappend back $pair
      }
    }
    foreach pair $back {
      lassign $pair inst old
      $inst swapMaster $old
    }
    incr kept [expr {[llength $swapped] - [llength $back]}]
    incr returned [llength $back]
    puts [format "vt_recover: batch of %d, %d kept, %d returned; %d kept in all; WNS %.1f ps" \
      [llength $swapped] [expr {[llength $swapped] - [llength $back]}] [llength $back] $kept \
      [sta::worst_slack -max]]
  }

  set left [expr {$count_slvt - $kept}]
  puts [format "vt_recover: %d swapped to LVT, %d returned; SLVT now %d of %d (%.2f%%)" \
    $kept $returned $left $total [expr {100.0 * $left / $total}]]
  puts [format "vt_recover: setup WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps" \
    $wns0 [sta::worst_slack -max] $tns0 [sta::total_negative_slack -max]]
  return $kept
}
