# Timing repair on a routed database by swaps between Vt twins, which share footprint and pins and so need no
# placement or routing change.
#
# vt_repair_setup: every LVT or RVT cell on a path whose setup slack is below `target` ps goes to its SLVT twin,
# in rounds, until no path is below it or a round changes nothing.
# vt_repair_hold: on each path whose hold slack is below `target` ps, the cell with the most setup slack goes to a
# slower twin (SLVT to LVT, LVT to RVT) if its setup slack stays at least `setup_keep` ps afterwards; otherwise
# the swap is taken back and the next cell is tried. Registers are not slowed.
# The resizer's own Vt move (repair_timing -sequence vt_swap) crashed in the global router's callback on a
# routed database read from file, hence these.

proc vt_twin {master suffix} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$suffix]
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    return $vt
  }
  return ""
}

proc vt_path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    # a port's pin has no instance
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

proc vt_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(ICG|TIE)} [$master getName]]} {
    return 0
  }
  # the clock tree stays as built
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc vt_repair_setup {corner target rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner $corner -slack_max $target \
      -group_path_count 20000 -endpoint_path_count 1]
    if {[llength $paths] == 0} break
    # the cells first: a swap invalidates the path objects
    set on_paths {}
    foreach path $paths {
      lappend on_paths {*}[vt_path_insts $path]
    }
    set npaths [llength $paths]
    set paths {}
    set swapped 0
    foreach inst [lsort -unique $on_paths] {
      if {![vt_logic $inst] || [vt_of [$inst getMaster]] eq "SL"} continue
      set twin [vt_twin [$inst getMaster] SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
    incr total $swapped
    puts [format "vt_repair_setup: round %d, %d paths below the target, %d cells to SLVT; WNS %.1f ps, TNS %.1f ps" \
      $round $npaths $swapped [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max]]
    if {$swapped == 0} break
  }
  return $total
}

proc vt_setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_repair_hold {corner target setup_keep rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $target \
      -group_path_count 5000 -endpoint_path_count 1]
    if {[llength $paths] == 0} break
    # the cells first: a swap invalidates the path objects
    set per_path {}
    foreach path $paths {
      lappend per_path [vt_path_insts $path]
    }
    set npaths [llength $paths]
    set paths {}
    set kept 0
    foreach path_insts $per_path {
      # candidates on the path, the most setup slack first
      set candidates {}
      foreach inst $path_insts {
        # Registers keep their Vt here: on the head's routed database a register slowed for hold (a ring input
        # stage, SDFHx1 from LVT to RVT) left the timer with a worst setup slack of -812.7 ps at SS, the path's
        # arrival time against a required time of 0, while report_checks gave the same path 350 ps of slack.
        if {![vt_logic $inst] || [[$inst getMaster] isSequential]} continue
        set vt [vt_of [$inst getMaster]]
        set slower [dict get {SL L L R R ""} $vt]
        if {$slower eq ""} continue
        set twin [vt_twin [$inst getMaster] $slower]
        if {$twin eq "NULL"} continue
        lappend candidates [list [vt_setup_slack $inst] $inst $twin]
      }
      foreach entry [lsort -real -decreasing -index 0 $candidates] {
        lassign $entry slack inst twin
        if {$slack < 2 * $setup_keep} break
        set old [$inst getMaster]
        $inst swapMaster $twin
        if {[vt_setup_slack $inst] < $setup_keep} {
          $inst swapMaster $old
          continue
        }
        incr kept
        break
      }
    }
    incr total $kept
    puts [format "vt_repair_hold: round %d, %d paths below the target, %d cells slowed; hold WNS %.1f ps, TNS %.1f ps" \
      $round $npaths $kept [sta::worst_slack -corner $corner -min] \
      [sta::total_negative_slack -corner $corner -min]]
    if {$kept == 0} break
  }
  return $total
}

# vt_repair_slew: the driver of each pin over its slew limit at `corner` goes to its SLVT twin, whose output
# transition is shorter on the same load; in rounds, until no pin is over or a round changes nothing. Drivers that
# are SLVT already, or that drive a clock, are left and listed: those need a larger cell and so a new route.
proc vt_slew_violators {corner} {
  # the timer's own with_output_to_variable swallows errors, so the report is redirected here and an error raised
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators -corner $corner} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "vt_slew_violators: the slew report failed: $message"
  }
  if {[sta::max_slew_violation_count] > 0 && ![regexp {VIOLATED} $text]} {
    error "vt_slew_violators: the timer counts slew violations, but the report at $corner lists none"
  }
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $line -> pin limit slew]} {
      error "vt_slew_violators: unparsed line in the slew report: $line"
    }
    lappend pins [list $pin $slew $limit]
  }
  return $pins
}

proc vt_slew_driver {name} {
  if {[string first / $name] < 0} {
    set net [[sta::sta_to_db_port [get_ports $name]] getNet]
  } else {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
    set net [$iterm getNet]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc vt_repair_slew {corner rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set violators [vt_slew_violators $corner]
    if {[llength $violators] == 0} break
    set drivers {}
    foreach entry $violators {
      lassign $entry pin slew
      set driver [vt_slew_driver $pin]
      if {$driver eq "NULL"} {
        puts "vt_repair_slew: $pin ($slew ps) has no driving cell"
        continue
      }
      if {[lsearch -exact $drivers $driver] < 0} {
        lappend drivers $driver
      }
    }
    set swapped 0
    foreach driver $drivers {
      set master [$driver getMaster]
      if {![vt_logic $driver] || [vt_of $master] eq "SL"} {
        puts "vt_repair_slew: [$driver getName] ([$master getName]) is left: no faster twin"
        continue
      }
      set twin [vt_twin $master SL]
      if {$twin eq "NULL"} continue
      puts "vt_repair_slew: [$driver getName] [$master getName] -> [$twin getName]"
      $driver swapMaster $twin
      incr swapped
    }
    incr total $swapped
    puts "vt_repair_slew: round $round, [llength $violators] pins over the limit, $swapped drivers to SLVT"
    if {$swapped == 0} break
  }
  set left [vt_slew_violators $corner]
  puts "vt_repair_slew: $total drivers swapped, [llength $left] pins still over the limit at $corner"
  foreach entry $left {
    puts "vt_repair_slew: still over: [lindex $entry 0] [lindex $entry 1] ps"
  }
  return $total
}
