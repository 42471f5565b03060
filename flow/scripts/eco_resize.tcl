# Slew repair by a larger drive, for the drivers that are still over the slew limit once the Vt swaps are done
# (flow/scripts/vt_repair.tcl): they are SLVT already and have no faster twin. Release 1.0's first clean build
# left one pin, u_reduce/_22342_/A, at 320.2 ps against 320 at SS, behind a BUFx2 in SLVT whose net reaches two
# groups of loads 110 um apart (run record *Release 1.0*).
#
# The size is the smallest of the same function and Vt that brings the net's worst pin to `fraction` of the limit,
# since the extraction after the stage moves the slew by a few percent.
#
# The larger cell must keep its place: it takes the free sites beside it, and the stage stops if legalisation
# would move it. Its routes are kept. A larger ASAP7 buffer has the same input pin and an output pin whose
# vertical bar lies further right, so a via from the output net's M2 that landed on the old bar lands inside the
# new cell. Such a via is moved along its own M2 segment onto the new bar. A candidate whose bar offers no such
# place, or only one within M1 spacing of another shape of the cell, is passed over for the next size; a driver
# that no size serves stays as it was, and its pins are listed over the limit. Routing the nets again
# is no option here: the detailed router, started in a new session on a routed database, assigns tracks to every
# net and routes the whole block again (seen in a trial on the release build: about 25 GB ten percent into its
# first pass), which would cost a whole detailed route and a layout that this stage's timing never saw.

# masters of the same function and Vt with a larger drive, smallest area first: BUFx2 -> BUFx3, BUFx4, BUFx4f...
proc eco_drive_candidates {master} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> function drive - vt]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set other [$candidate getName]
      if {![regexp {^([A-Za-z0-9]+)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $other -> other_function other_drive - other_vt]} {
        continue
      }
      if {$other_function ne $function || $other_vt ne $vt || $other_drive < $drive || $other eq $name} {
        continue
      }
      set barred 0
      foreach pattern $::dont_use {
        if {[string match $pattern $other]} {
          set barred 1
        }
      }
      set other_pins [lsort [lmap mterm [$candidate getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        $mterm getName
      }]]
      if {!$barred && $other_pins eq $pins} {
        lappend found [list $candidate [expr {[$candidate getWidth] * [$candidate getHeight]}] $other_drive]
      }
    }
  }
  return [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $found]] { lindex $entry 0 }]
}

# the worst slew over the pins of the nets that the cell drives
proc eco_driven_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set output [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$output eq "NULL" || $output eq ""} {
      error "eco_driven_slew: the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# raw opcodes and data of a wire, for the check that a re-encoded wire differs only where it was meant to
proc eco_raw_wire {wire} {
  set raw {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend raw [list [$wire getOpcode $index] [$wire getData $index]]
  }
  return $raw
}

# A wire as paths: layer, wire type, then points, tech vias and rectangles. The detailed router writes each
# segment and via as a path of its own; any other opcode (junction, short, via of a block) stops the stage.
# The decoder gives no rectangle's corners in Tcl, so they are read from the raw data, where a rectangle is
# opcode 14 with its first offset, followed by the other three.
proc eco_decode_wire {wire} {
  set raw [eco_raw_wire $wire]
  set rect_indices {}
  for {set index 0} {$index < [llength $raw]} {incr index} {
    if {[lindex $raw $index 0] == 14} {
      lappend rect_indices $index
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  set rect 0
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        if {$path ne {}} { lappend paths $path }
        set path [list [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 { lappend path [concat point [$decoder getPoint]] }
      5 { lappend path [concat point [$decoder getPoint_ext]] }
      7 { lappend path [list via [[$decoder getTechVia] getName]] }
      8 {
        set index [lindex $rect_indices $rect]
        if {$index eq ""} {
          error "eco_decode_wire: more rectangles than the raw data of [[$wire getNet] getName] holds"
        }
        lappend path [concat rect [lmap entry [lrange $raw $index [expr {$index + 3}]] { lindex $entry 1 }]]
        incr rect
      }
      12 { break }
      default { error "eco_decode_wire: opcode $op on [[$wire getNet] getName] is not handled" }
    }
  }
  if {$path ne {}} { lappend paths $path }
  if {$rect != [llength $rect_indices]} {
    error "eco_decode_wire: $rect rectangles decoded, [llength $rect_indices] in the raw data"
  }
  return $paths
}

proc eco_encode_wire {wire paths} {
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    $encoder newPath [$tech findLayer [lindex $path 0]] [lindex $path 1]
    foreach item [lrange $path 2 end] {
      switch -- [lindex $item 0] {
        point { $encoder addPoint {*}[lrange $item 1 end] }
        via { $encoder addTechVia [$tech findVia [lindex $item 1]] }
        rect { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
  }
  $encoder end
}

# the shapes of one of a cell's pins on a layer (or of its obstructions, for mterm OBS), in the block's coordinates
proc eco_cell_rects {inst mterm layer} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$mterm eq "OBS"} {
    set shapes [$master getObstructions]
  } else {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  set rects {}
  foreach shape $shapes {
    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} continue
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] xl yl xh yh
    switch -- $orient {
      R0 { lappend rects [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]] }
      MX { lappend rects [list [expr {$x0 + $xl}] [expr {$y0 + $height - $yh}] [expr {$x0 + $xh}] [expr {$y0 + $height - $yl}]] }
      MY { lappend rects [list [expr {$x0 + $width - $xh}] [expr {$y0 + $yl}] [expr {$x0 + $width - $xl}] [expr {$y0 + $yh}]] }
      R180 { lappend rects [list [expr {$x0 + $width - $xh}] [expr {$y0 + $height - $yh}] [expr {$x0 + $width - $xl}] [expr {$y0 + $height - $yl}]] }
      default { error "eco_cell_rects: [$inst getName] has orientation $orient" }
    }
  }
  return $rects
}

proc eco_inside {inner outer} {
  lassign $inner xl yl xh yh
  lassign $outer Xl Yl Xh Yh
  expr {$xl >= $Xl && $yl >= $Yl && $xh <= $Xh && $yh <= $Yh}
}

proc eco_overlap {a b gap} {
  lassign $a xl yl xh yh
  lassign $b Xl Yl Xh Yh
  expr {$xl < $Xh + $gap && $Xl < $xh + $gap && $yl < $Yh + $gap && $Yl < $yh + $gap}
}

# a via's box on one of its layers, placed at a point
proc eco_via_box {via layer x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  error "eco_via_box: [$via getName] has no box on $layer"
}

# Vias from M2 onto the pin of a resized cell that no longer land on it are moved along their M2 segment.
proc eco_keep_pin_vias {inst iterm old_rects {apply 1}} {
  set tech [[ord::get_db] getTech]
  set net [$iterm getNet]
  set wire [$net getWire]
  set pin [[$iterm getMTerm] getName]
  set new_rects [eco_cell_rects $inst [$iterm getMTerm] M1]
  # every other M1 shape of the cell: obstructions and the other pins
  set others [eco_cell_rects $inst OBS M1]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $pin} {
      lappend others {*}[eco_cell_rects $inst $mterm M1]
    }
  }
  set spacing [[$tech findLayer M1] getSpacing]
  set paths [eco_decode_wire $wire]
  set moved 0
  set changed {}
  foreach path $paths {
    lassign $path layer type first second
    if {$layer ne "M1" || [lindex $first 0] ne "point" || [lindex $second 0] ne "via" || [llength $path] != 4} {
      lappend changed $path
      continue
    }
    lassign $first - x y
    set via [$tech findVia [lindex $second 1]]
    set m1 [eco_via_box $via M1 $x $y]
    set on_old 0
    foreach rect $old_rects {
      if {[eco_overlap $m1 $rect 0]} {
        set on_old 1
      }
    }
    set on_new 0
    foreach rect $new_rects {
      if {[eco_inside $m1 $rect]} {
        set on_new 1
      }
    }
    if {!$on_old || $on_new} {
      lappend changed $path
      continue
    }
    # places on the new pin at the same height, on an M2 segment of the net that passes there
    set best ""
    foreach rect $new_rects {
      lassign $rect xl yl xh yh
      lassign [eco_via_box $via M1 0 0] bxl - bxh -
      foreach candidate [list [expr {$xl - $bxl}] [expr {$xh - $bxh}]] {
        set box [eco_via_box $via M1 $candidate $y]
        if {![eco_inside $box $rect]} continue
        set clear 1
        foreach other $others {
          if {[eco_overlap $box $other $spacing]} {
            set clear 0
          }
        }
        if {!$clear} continue
        set m2 [eco_via_box $via M2 $candidate $y]
        set covered 0
        foreach segment $paths {
          lassign $segment segment_layer - p q
          if {$segment_layer ne "M2" || [lindex $p 0] ne "point" || [lindex $q 0] ne "point" || [llength $segment] != 4} continue
          lassign [lrange $p 1 2] px py
          lassign [lrange $q 1 2] qx qy
          set half [expr {[[$tech findLayer M2] getWidth] / 2}]
          set seg [list [expr {min($px, $qx) - $half}] [expr {min($py, $qy) - $half}] \
            [expr {max($px, $qx) + $half}] [expr {max($py, $qy) + $half}]]
          if {[eco_inside $m2 $seg]} {
            set covered 1
          }
        }
        if {$covered && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
          set best $candidate
        }
      }
    }
    if {$best eq ""} {
      error "eco_keep_pin_vias: the via at $x $y on [$inst getName]/$pin finds no place on the new pin under its M2"
    }
    if {$apply} {
      puts "eco_keep_pin_vias: [$net getName]: [$via getName] at $x $y moved to $best $y, onto [$inst getName]/$pin"
    }
    lappend changed [list $layer $type [list point $best $y] $second]
    incr moved
  }
  if {$moved > 0 && $apply} {
    set before [eco_raw_wire $wire]
    eco_encode_wire $wire $changed
    set after [eco_raw_wire $wire]
    set differences 0
    if {[llength $before] != [llength $after]} {
      error "eco_keep_pin_vias: the wire of [$net getName] has [llength $after] entries, [llength $before] before"
    }
    foreach old $before new $after {
      if {$old ne $new} {
        if {[lindex $old 0] != [lindex $new 0]} {
          error "eco_keep_pin_vias: the wire of [$net getName] changed an opcode"
        }
        incr differences
      }
    }
    if {$differences != $moved} {
      error "eco_keep_pin_vias: $differences entries of [$net getName]'s wire changed for $moved vias moved"
    }
  }
  return $moved
}

# Whether the cell as it now is stays legal in its place with every other cell locked, and every via on its old
# pins finds a place on the new ones: "" if so, else the reason. The cell is put back in its place either way.
proc eco_resize_fits {block driver location old_rects} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ne $driver && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[$driver getLocation] ne $location} {
    set moved [$driver getLocation]
    $driver setLocation {*}$location
    return "does not fit (legalised to $moved)"
  }
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[catch {eco_keep_pin_vias $driver $iterm [dict get $old_rects [[$iterm getMTerm] getName]] 0} message]} {
      if {![string match "eco_keep_pin_vias: the via at * finds no place *" $message]} {
        error $message
      }
      return "a via finds no place on [[$iterm getMTerm] getName]"
    }
  }
  return ""
}

proc eco_resize_slew {corner fraction} {
  set violators [vt_slew_violators $corner]
  if {[llength $violators] == 0} {
    puts "eco_resize_slew: no pin over the limit at $corner"
    return 0
  }
  set block [ord::get_db_block]
  set resized 0
  set tried {}
  foreach entry $violators {
    lassign $entry pin slew limit
    set driver [vt_slew_driver $pin]
    if {$driver eq "NULL"} continue
    # a driver is sized once, for the first of its pins in the list, which the report gives worst first
    if {[dict exists $tried [$driver getName]]} {
      puts "eco_resize_slew: $pin ($slew ps) is driven by [$driver getName], sized already"
      continue
    }
    dict set tried [$driver getName] 1
    set master [$driver getMaster]
    set candidates [eco_drive_candidates $master]
    if {![vt_logic $driver] || [llength $candidates] == 0} {
      puts "eco_resize_slew: [$driver getName] ([$master getName]) is left: no larger drive"
      continue
    }
    set location [$driver getLocation]
    # pin shapes of the cell as placed, before the swap
    set old_rects {}
    foreach iterm [$driver getITerms] {
      dict set old_rects [[$iterm getMTerm] getName] [eco_cell_rects $driver [$iterm getMTerm] M1]
    }
    set target [expr {$fraction * $limit}]
    # The smallest candidate that reaches the target, fits in its place and keeps its vias; failing that, the one
    # with the lowest slew that is under the limit and fits; failing that, the cell stays as it was and the pin is
    # listed.
    set fits {}
    foreach candidate $candidates {
      $driver swapMaster $candidate
      set worst [eco_driven_slew $driver]
      set reason [eco_resize_fits $block $driver $location $old_rects]
      puts [format "eco_resize_slew: %s as %s: worst driven pin %.1f ps (target %.1f, limit %.1f)%s" \
        [$driver getName] [$candidate getName] $worst $target $limit \
        [expr {$reason eq "" ? "" : ", $reason"}]]
      if {$reason ne "" || $worst > $limit} continue
      lappend fits [list $candidate $worst]
      if {$worst <= $target} break
    }
    if {[llength $fits] == 0} {
      $driver swapMaster $master
      $driver setLocation {*}$location
      puts "eco_resize_slew: [$driver getName] ([$master getName]) is left: no larger drive fits with its vias kept;\
        $pin stays at $slew ps"
      continue
    }
    set chosen [lindex [lsort -real -index 1 $fits] 0 0]
    $driver swapMaster $chosen
    if {[eco_resize_fits $block $driver $location $old_rects] ne ""} {
      error "eco_resize_slew: [$driver getName] as [$chosen getName] fitted once and no longer does"
    }
    puts "eco_resize_slew: [$driver getName] [$master getName] -> [$chosen getName] for $pin ($slew ps)"
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      eco_keep_pin_vias $driver $iterm [dict get $old_rects [[$iterm getMTerm] getName]]
    }
    incr resized
  }
  check_placement -verbose
  return $resized
}
