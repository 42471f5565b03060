# Threshold-voltage mix of the standard cells in a minke database, against the SLVT limit

read_db $::env(VT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count by Vt
# Taps, fill and decap carry a Vt suffix too, but they have no logic, so they are counted apart from the share.
# Tie cells drive logic and count as standard cells.
set flavours {L LVT R RVT SL SLVT SRAM SRAM}
set cells [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set area [dict create LVT 0.0 RVT 0.0 SLVT 0.0 SRAM 0.0]
set physical [dict create]
set macros [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]

  if {[$master isBlock]} {
    dict incr macros $name
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> suffix]} {
    lappend unknown "[$inst getName] ($name)"
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr physical [regsub {x.*|_ASAP7.*} $name {}]
    continue
  }

  set vt [dict get $flavours $suffix]
  dict incr cells $vt
  dict set area $vt [expr {[dict get $area $vt] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# A cell outside the kit's naming can't be given a Vt, so the count can't be trusted.
if {[llength $unknown]} {
  puts "cells without a known Vt suffix: [llength $unknown], for example [join [lrange $unknown 0 4] {, }]"
  puts "SLVT-SHARE FAIL"
  exit 1
}

set total [tcl::mathop::+ {*}[dict values $cells]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
if {$total == 0} {
  puts "no standard cells in $::env(VT_DB)"
  puts "SLVT-SHARE FAIL"
  exit 1
}

# report
puts "database $::env(VT_DB)"
puts [format "%-6s %9s %8s %12s %8s" Vt cells share "area um2" share]
dict for {vt count} $cells {
  puts [format "%-6s %9d %7.2f%% %12.1f %7.2f%%" $vt $count [expr {100.0 * $count / $total}] \
    [dict get $area $vt] [expr {100.0 * [dict get $area $vt] / $total_area}]]
}
puts [format "%-6s %9d %8s %12.1f" total $total "" $total_area]
puts "not counted: [join [lmap {kind count} [concat $macros $physical] {list $kind $count}] {, }]"

set limit 32.0
set share [expr {100.0 * [dict get $cells SLVT] / $total}]
puts [format "SLVT share %.2f%% of %d standard cells, limit %.1f%%" $share $total $limit]
if {$share <= $limit} {
  puts "SLVT-SHARE PASS"
} else {
  puts "SLVT-SHARE FAIL"
  exit 1
}
