# Bad inputs for the ECO stage's slew resize (flow/scripts/eco_resize.tcl), on a routed database. In each case the
# resize must pass over the size it is offered, for that case's own reason, and leave the driver as it was:
#   FAULT_CASE=moved  the driver is offered only a size that does not fit where it stands
#   FAULT_CASE=no_m2  the M2 segment under the output pin's via is taken out of the wire, so the moved via has
#                     nothing to land under
# FAULT_DB and FAULT_SPEF name the database and its parasitics, FAULT_PIN the pin over the slew limit (the release
# build's u_reduce/_22342_/A by default). Nothing is written.

source flow/scripts/late_settings.tcl
source flow/scripts/vt_recover.tcl
source flow/scripts/vt_repair.tcl
source flow/scripts/eco_resize.tcl
read_corners
read_db $::env(FAULT_DB)
set ::clock_tree_built 1
read_sdc_strict constraints/flow.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(FAULT_SPEF)
read_spef -corner fast $::env(FAULT_SPEF)

set fault_pin [expr {[info exists ::env(FAULT_PIN)] ? $::env(FAULT_PIN) : "u_reduce/_22342_/A"}]
set driver [vt_slew_driver $fault_pin]
if {$driver eq "NULL"} {
  error "eco_resize fault: $fault_pin has no driver"
}
# the pin stands over the limit whatever this database's slew
proc vt_slew_violators {corner} {
  return [list [list $::fault_pin 330.0 320.0]]
}

switch -- $::env(FAULT_CASE) {
  moved {
    rename eco_drive_candidates eco_drive_candidates_real
    proc eco_drive_candidates {master} {
      return [list [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]]
    }
    set expected {does not fit}
  }
  no_m2 {
    # the M2 segments of the output net that pass over the driver go
    set box [$driver getBBox]
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal]} continue
      set wire [[$iterm getNet] getWire]
      set kept {}
      set dropped 0
      foreach path [eco_decode_wire $wire] {
        lassign $path layer - p q
        if {$layer eq "M2" && [lindex $q 0] eq "point" && [lindex $p 2] >= [$box yMin] && [lindex $p 2] <= [$box yMax]
            && max([lindex $p 1], [lindex $q 1]) >= [$box xMin] && min([lindex $p 1], [lindex $q 1]) <= [$box xMax] + 200} {
          incr dropped
          continue
        }
        lappend kept $path
      }
      eco_encode_wire $wire $kept
      puts "eco_resize fault: $dropped M2 segments of [[$iterm getNet] getName] over [$driver getName] taken out"
      if {$dropped == 0} {
        error "eco_resize fault no_m2: no M2 segment of [[$iterm getNet] getName] passes over [$driver getName], so nothing is planted"
      }
    }
    set expected {a via finds no place}
  }
  default {
    error "eco_resize fault: FAULT_CASE must be moved or no_m2"
  }
}

# every reason that the resize gives for passing over a size
set ::fault_reasons {}
rename eco_resize_fits eco_resize_fits_real
proc eco_resize_fits {block driver location old_rects} {
  set reason [eco_resize_fits_real $block $driver $location $old_rects]
  lappend ::fault_reasons $reason
  return $reason
}

set master_before [[$driver getMaster] getName]
set location_before [$driver getLocation]
set resized [eco_resize_slew slow 0.9]
set master_after [[$driver getMaster] getName]
set location_after [$driver getLocation]
puts "eco_resize fault $::env(FAULT_CASE): $resized resized; reasons: $::fault_reasons;\
  [$driver getName] $master_before at $location_before, now $master_after at $location_after"
if {$resized != 0 || $master_after ne $master_before || $location_after ne $location_before} {
  error "eco_resize fault $::env(FAULT_CASE): the resize went through"
}
if {[llength $::fault_reasons] == 0 || [lsearch -glob $::fault_reasons "*$expected*"] < 0} {
  error "eco_resize fault $::env(FAULT_CASE): the driver is left, but not for '$expected'"
}
puts "eco_resize fault $::env(FAULT_CASE): CAUGHT"
