# Idle against full-load standard-cell power of minke at TT, from the netlist's own activity in both bench runs

source flow/scripts/settings.tcl
set_thread_count 2
package require json

# TT Liberty, as sign-off's power uses
foreach vt {L R SL} {
  foreach {group release} $cell_libraries {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/$sram_master.lib

proc unannotated_drivers {} {
  utl::teeStringBegin
  report_parasitic_annotation
  set log [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $log -> count]} {
    error "no driver count in the parasitic annotation report"
  }
  return $count
}

# The database that the simulated netlist was written from, so that the names in the dump match. The routed
# one gets its SPEF, and a placed one placement parasitics.
read_db $::env(POWER_DB)
if {$::env(POWER_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set drivers [unannotated_drivers]
  read_spef $::env(POWER_SPEF)
  set parasitics $::env(POWER_SPEF)
} else {
  read_sdc constraints/func.sdc
  set drivers [unannotated_drivers]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set_propagated_clock [all_clocks]
set missing [unannotated_drivers]
set parasitic_share [expr {1.0 - double($missing) / $drivers}]
puts [format "design: %s with %s, TT Liberty, %.2f%% of %d drivers with parasitics" $::env(POWER_DB) \
  $parasitics [expr {100.0 * $parasitic_share}] $drivers]

set srams [get_cells -filter "ref_name == $sram_master"]
if {[llength $srams] == 0} {
  error "no $sram_master instances in the design"
}

# standard-cell power, and the share of pins that the dump annotates, under one activity file
proc measure {run file} {
  global srams
  # A dump whose clock period is not the SDC's would scale every activity, so its warning stops the run.
  utl::teeStringBegin
  read_vcd -scope power_tb/bench/dut $file
  set log [utl::teeStringEnd]
  if {[regexp {STA-145[0-3]} $log]} {
    error "$run: the timer warned while reading $file"
  }

  utl::teeStringBegin
  report_activity_annotation
  set annotation [utl::teeStringEnd]
  set counts {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
      dict set counts $origin $count
    } elseif {[string trim $line] ne ""} {
      error "$run: unexpected annotation line '$line'"
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {![dict exists $counts vcd] || $total == 0} {
    error "$run: nothing annotated from $file"
  }

  set report [file rootname $file].power.json
  report_power -format json > $report
  set channel [open $report]
  set groups [json::json2dict [read $channel]]
  close $channel
  report_power

  set sram_power 0.0
  foreach sram $srams {
    set sram_power [expr {$sram_power + [lindex [sta::instance_power $sram [sta::cmd_scene]] 3]}]
  }
  set all [dict get $groups Total total]
  set macro [dict get $groups Macro total]
  if {abs($macro - $sram_power) > 0.01 * $macro + 1e-9} {
    error [format "%s: macro group %.4g W is not the SRAMs' %.4g W" $run $macro $sram_power]
  }
  return [dict create standard [expr {$all - $macro}] sram $macro \
    annotated [expr {double([dict get $counts vcd]) / $total}] counts $counts]
}

# The idle run goes first. Any pin that the second file missed keeps the idle activity, which only lowers the
# full-load figure and so errs against the limit.
set results {}
foreach run {idle workload} variable {IDLE_VCD WORKLOAD_VCD} {
  dict set results $run [measure $run $::env($variable)]
}

set limit $::env(POWER_LIMIT)
set least $::env(POWER_MIN_ANNOTATED)
set failures {}
if {$parasitic_share < $least} {
  lappend failures [format "%.2f%% of drivers with parasitics, under %.0f%%" [expr {100.0 * $parasitic_share}] \
    [expr {100.0 * $least}]]
}
puts ""
puts [format "%-9s %14s %12s %10s  %s" run standard_cell_W sram_W annotated "pins by origin"]
foreach run {workload idle} {
  set result [dict get $results $run]
  puts [format "%-9s %14.4e %12.4e %9.1f%%  %s" $run [dict get $result standard] [dict get $result sram] \
    [expr {100.0 * [dict get $result annotated]}] [dict get $result counts]]
  if {[dict get $result annotated] < $least} {
    lappend failures [format "%s: %.1f%% of pins annotated, under %.0f%%" $run \
      [expr {100.0 * [dict get $result annotated]}] [expr {100.0 * $least}]]
  }
}
set ratio [expr {[dict get $results idle standard] / [dict get $results workload standard]}]
puts [format "idle / workload standard-cell power: %.2f%% (limit %.0f%%, SRAM macros excluded)" \
  [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
if {$ratio > $limit} {
  lappend failures [format "idle is %.2f%% of full load" [expr {100.0 * $ratio}]]
}

foreach failure $failures { puts "ERROR $failure" }
if {[llength $failures]} {
  puts "IDLE-POWER FAIL"
  exit 1
}
puts "IDLE-POWER PASS"
