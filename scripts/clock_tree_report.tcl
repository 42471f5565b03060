# Clock insertion delay and skew of minke at one corner (CLOCK_CORNER is SS, TT or FF)

source flow/scripts/settings.tcl
set_thread_count 2

# One corner a session, read as read_corners reads SS and FF.
proc read_corner {process} {
  global platform sram_master cell_libraries
  define_corners [string tolower $process]
  foreach vt {L R SL} {
    foreach {group release} $cell_libraries {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
    }
  }
  read_liberty $platform/lib/NLDM/$sram_master.lib
}

set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} { error "CLOCK_CORNER is $corner, not SS, TT or FF" }
read_corner $corner
read_db $::env(CLOCK_DB)

# parasitics
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  source $platform/setRC.tcl
  # Clock wires are estimated on M5, as the clock tree stage builds them.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# mode func with the tree's own latency
set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

puts "corner $corner, database $::env(CLOCK_DB), parasitics $parasitics"
set failures {}

# tree cells: buffers and inverters that drive a net of the clock network
set tree_cells 0
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} { incr tree_cells }
  }
}
puts "clock buffers and inverters: $tree_cells"
if {$tree_cells == 0} { lappend failures "no clock tree" }

# arrival of the clk rising edge at every register and SRAM clock pin, late and early
set late {}
set middle {}
set flops 0
set srams 0
set sram_late {}
foreach pin [sta::all_registers -edge_triggered -clock_pins] {
  set name [sta::get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      lappend failures "no clock arrival at $name"
      break
    }
    # A sink clocked by the falling edge or through an ideal network would not measure the tree.
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
      lappend failures "$name is not reached by the propagated rise of clk: [$path tag]"
      break
    }
    lappend times [expr {[$path arrival] * 1e12}]
  }
  if {[llength $times] != 2} continue
  lassign $times time early
  lappend late [list $name $time]
  lappend middle [expr {($time + $early) / 2}]
  if {[[[$pin instance] cell] name] eq $sram_master} {
    incr srams
    lappend sram_late $time
  } else {
    incr flops
  }
}
puts "sinks: $flops flip-flop clock pins, $srams SRAM clock pins"
if {$flops == 0 || $srams == 0} { lappend failures "sinks missing ($flops flip-flops, $srams SRAMs)" }

# insertion and skew
set insertion_limit 350.0
set skew_limit 80.0
if {[llength $late]} {
  set late [lsort -real -decreasing -index 1 $late]
  set values [lmap sink $late {lindex $sink 1}]
  set maximum [lindex $values 0]
  set minimum [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$maximum - $minimum}]
  puts [format "insertion, late arrival (ps): max %.1f, mean %.1f, min %.1f" $maximum $mean $minimum]
  puts [format "skew, late arrival (ps): %.1f" $skew]

  # The limits are held against the late arrival, which carries the mode's OCV derate. Midway between early and
  # late the derates cancel, which gives the figures without OCV for comparison.
  set middle_max [tcl::mathfunc::max {*}$middle]
  set middle_min [tcl::mathfunc::min {*}$middle]
  set middle_mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  puts [format "without OCV (ps): max %.1f, mean %.1f, min %.1f, skew %.1f" \
    $middle_max $middle_mean $middle_min [expr {$middle_max - $middle_min}]]
  if {[llength $sram_late]} {
    puts [format "SRAM clock pins (ps): max %.1f, min %.1f" \
      [tcl::mathfunc::max {*}$sram_late] [tcl::mathfunc::min {*}$sram_late]]
  }
  puts "latest sinks (ps):"
  foreach sink [lrange $late 0 9] {
    puts [format "  %8.1f  %s" [lindex $sink 1] [lindex $sink 0]]
  }
  puts [format "earliest sink (ps):\n  %8.1f  %s" $minimum [lindex $late end 0]]
  puts [format "FIGURE clock_insertion_mean_ps %s %.1f (%.1f without OCV)" $corner $mean $middle_mean]

  # The insertion limit holds at SS, and the skew limit at every corner.
  if {$corner eq "SS" && $maximum > $insertion_limit} {
    lappend failures [format "insertion %.1f ps over %.0f ps" $maximum $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
  }
} else {
  lappend failures "no sink measured"
}

if {[llength $failures]} {
  puts "failures: [join [lrange $failures 0 9] {; }][expr {[llength $failures] > 10 ? " (and more)" : ""}]"
  puts "CLOCK-TREE $corner FAIL"
  exit 1
}
puts "CLOCK-TREE $corner PASS"
