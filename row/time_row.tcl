# Timing of the row at one corner, from the Liberty views or flat from the netlist and parasitics

# settings.tcl is written for openroad
interp alias {} set_thread_count {} sta::set_thread_count
source flow/scripts/settings.tcl
sta::set_thread_count $::env(ROW_THREADS)
set views $::env(VIEWS_DIR)
set corner $::env(ROW_CORNER)
set mode $::env(ROW_MODE)
set report $::env(ROW_REPORT)
set process [string toupper $corner]

# libraries, netlist and parasitics
if {$mode eq "views"} {
  read_liberty $::env(ROW_LIB)
  # The SRAM Liberty is read only so that the SRAM derate of the clock constraints finds
  # its cell. A derate whose cell list comes out empty would apply to every cell.
  read_liberty $platform/lib/NLDM/$sram_master.lib
  read_verilog row/minke_row.v
  link_design minke_row
} else {
  foreach vt {L R SL} {
    foreach {group release} $cell_libraries {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
    }
  }
  read_liberty $platform/lib/NLDM/$sram_master.lib
  read_verilog $views/minke.v
  read_verilog row/minke_row.v
  link_design minke_row
  foreach instance {u0 u1 u2} {
    read_spef -path $instance $views/minke.spef
  }
  # nets between engines and from the row's ports, both halves joined
  read_spef $::env(ROW_SPEF)
  report_parasitic_annotation
}

set latency_file [open $views/insertion_$corner.txt]
set row_latency [string trim [read $latency_file]]
close $latency_file
# The views' arcs already hold the engine's clock tree. With an ideal clock the timer
# would take the ideal edge for the registers' and subtract the view's clock tree path,
# so the clock is propagated for the views in every case. The row itself adds no tree.
set row_clock_propagated [expr {$mode eq "views" || $::env(VIEWS_CLOCK) eq "propagated"}]
read_sdc row/row.sdc

# the chain and scan inputs at the slews that the views were characterised at
source $views/input_slew_$corner.sdc

# The report gets its name only when complete, so that make never takes a broken run for done.
set out [open $report.part w]
proc record {args} {
  global out
  puts $out [join $args "\t"]
}
proc ps {value} {
  if {abs($value) > 1e20} { return none }
  return [format "%.2f" $value]
}

# row closure with derates and uncertainty
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
record slack $corner setup [ps [sta::worst_slack -max]]
record slack $corner hold [ps [sta::worst_slack -min]]
puts "row $mode at $process: setup WNS [ps [sta::worst_slack -max]] ps, hold WNS [ps [sta::worst_slack -min]] ps over all paths"

# Slack of each connection between instances, the worst of the pins that it reaches
# in the eastern instance (the view's own pin, or the flat netlist's leaf pins)
set between(max) 1e30
set between(min) 1e30
foreach east {u1 u2} {
  foreach port [get_pins [list $east/ring_in\[*\] $east/res_in\[*\] $east/scan_in\[*\]]] {
    set name [get_full_name $port]
    if {$mode eq "views"} {
      set loads [list $port]
    } else {
      set loads {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
          lappend loads $pin
        }
      }
      if {![llength $loads]} {
        error "$name: no leaf pins found on the net inside the instance"
      }
    }
    foreach side {max min} check {setup hold} {
      foreach edge {rise fall} {
        set slack 1e30
        foreach pin $loads {
          set slack [expr {min($slack, [get_property $pin slack_${side}_$edge])}]
        }
        if {![string match */scan_in* $name]} {
          set between($side) [expr {min($between($side), $slack)}]
        }
        record connection $corner $name $check $edge [ps $slack]
      }
    }
  }
}

# paths from and to the row's own ports, which carry the engine's budgets
set ends(max) 1e30
set ends(min) 1e30
foreach port [get_ports {ring_in[*] res_in[*] rst_n scan_in[*] ring_out[*] res_out[*] scan_out[*]}] {
  foreach side {max min} {
    set ends($side) [expr {min($ends($side), [get_property $port slack_$side])}]
  }
}
foreach side {max min} check {setup hold} {
  record slack $corner ${check}_between [ps $between($side)]
  record slack $corner ${check}_ends [ps $ends($side)]
  puts "row $mode at $process: $check WNS [ps $between($side)] ps between engines, [ps $ends($side)] ps at the row's ports"
}

# Arcs, read at the row's ends: u0's inputs and u2's outputs. Each arc of a view counts
# from an edge at the port without uncertainty, so here every end gets a zero budget and
# the uncertainty is removed.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports {ring_in[*] res_in[*] rst_n scan_in[*]}]
set_output_delay -clock clk 0 [all_outputs]
set period [get_property [get_clocks clk] period]

# setup constraint: period - slack; hold constraint: - slack
foreach port [get_ports {ring_in[*] res_in[*] rst_n scan_en scan_in[*]}] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set setup [get_property $port slack_max_$edge]
    set hold [get_property $port slack_min_$edge]
    record arc $corner $name setup $edge [ps [expr {abs($setup) > 1e20 ? $setup : $period - $setup}]]
    record arc $corner $name hold $edge [ps [expr {-$hold}]]
  }
}

# clock to output: latest arrival period - slack, earliest arrival slack
foreach port [get_ports {ring_out[*] res_out[*] scan_out[*]}] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set late [get_property $port slack_max_$edge]
    set early [get_property $port slack_min_$edge]
    record arc $corner $name clock_to_output $edge [ps [expr {abs($late) > 1e20 ? $late : $period - $late}]]
    record arc $corner $name clock_to_output_min $edge [ps $early]
  }
}
close $out
file rename -force $report.part $report
puts "row $mode at $process: figures in $report"
