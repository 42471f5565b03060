# Liberty view of minke at one corner, with the clock insertion delay it holds

# Each corner gets its own session, because with several corners loaded
# write_timing_model gave the fast view the slow corner's clock-to-output delays.
source flow/scripts/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set process [string toupper $corner]
set view $views/minke_$corner.lib

# cell Liberty of the corner, SRAM at its typical view
foreach vt {L R SL} {
  foreach {group release} $cell_libraries {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/$sram_master.lib
read_db $::env(VIEWS_DB)
read_spef $views/minke.spef

set ::clock_tree_built [expr {$::env(VIEWS_CLOCK) eq "propagated"}]
read_sdc_strict constraints/views.sdc

# In the row every chain and scan input is driven by the same output of a twin engine,
# so each input is characterised at the slew that its twin output gives it there. A
# first view gives that slew: its output transition table read at the load that the
# row puts on the output, which is the two pins' capacitance in the view. A set_load
# on the port would not do, because the timer does not add it to the net's parasitics.
file mkdir $views/work
write_timing_model -library_name minke_$corner -cell_name minke $views/work/minke_${corner}_first.lib
set file [open $views/work/minke_${corner}_first.lib]
set pin ""
set table ""
set capacitances {}
set transitions {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
    set table ""
  } elseif {$pin ne "" && ![dict exists $capacitances $pin] && [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> value]} {
    dict set capacitances $pin $value
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line -> table]} {
  } elseif {$table ne "" && [regexp {^\s*index_1\("(.*)"\);} $line -> values]} {
    dict set transitions $pin $table loads [split [string map {" " ""} $values] ,]
  } elseif {$table ne "" && [regexp {^\s*values\("(.*)"\);} $line -> values]} {
    dict set transitions $pin $table slews [split [string map {" " ""} $values] ,]
    set table ""
  }
}
close $file

# linear in the load, and straight on beyond the table's ends
proc interpolate {loads slews load} {
  set last [expr {[llength $loads] - 2}]
  for {set index 0} {$index < $last && $load > [lindex $loads [expr {$index + 1}]]} {incr index} {}
  lassign [lrange $loads $index [expr {$index + 1}]] low high
  lassign [lrange $slews $index [expr {$index + 1}]] low_slew high_slew
  expr {$low_slew + ($high_slew - $low_slew) * ($load - $low) / ($high - $low)}
}

set slews [open $views/work/input_slew_$corner.sdc w]
puts $slews "# Slews at the chain and scan inputs from their twin outputs at $process, written by flow/scripts/views_model.tcl"
foreach bus {ring res scan} width {147 31 8} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set input "${bus}_in\[$bit\]"
    set output "${bus}_out\[$bit\]"
    foreach pin [list $input $output] {
      if {![dict exists $capacitances $pin]} {
        error "no capacitance of $pin in the first view"
      }
    }
    set load [expr {[dict get $capacitances $input] + [dict get $capacitances $output]}]
    foreach edge {rise fall} {
      if {![dict exists $transitions $output $edge slews]} {
        error "no $edge transition table of $output in the first view"
      }
      set slew [interpolate [dict get $transitions $output $edge loads] [dict get $transitions $output $edge slews] $load]
      set_input_transition -$edge $slew [get_ports $input]
      puts $slews [format "set_input_transition -%s %.2f \[get_ports {%s}\]" $edge $slew $input]
    }
  }
}
close $slews
write_timing_model -library_name minke_$corner -cell_name minke $views/work/minke_$corner.lib

# write_timing_model sets the derates aside. Flat timing keeps them, so each setup and
# hold constraint is measured again with the derates, from an input edge at time 0
# without uncertainty, and written over the view's own value.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set inputs [get_ports {ring_in[*] res_in[*] rst_n scan_in[*]}]
set_input_delay -clock clk 0 $inputs
set period [get_property [get_clocks clk] period]
set constraints {}
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    dict set constraints $name setup_rising $edge [expr {$period - [get_property $port slack_max_$edge]}]
    dict set constraints $name hold_rising $edge [expr {-[get_property $port slack_min_$edge]}]
  }
}

# A view holds one clock-to-output delay, which write_timing_model takes from the latest
# arrival. The fast view serves the hold checks, so its tables are moved down to the
# earliest arrival, which comes out a few ps sooner because the cells' input
# capacitance has a range.
unset_timing_derate
set shifts {}
if {$corner eq "ff"} {
  set outputs [get_ports {ring_out[*] res_out[*] scan_out[*]}]
  set_output_delay -clock clk 0 $outputs
  foreach port $outputs {
    foreach edge {rise fall} {
      set late [expr {$period - [get_property $port slack_max_$edge]}]
      set early [get_property $port slack_min_$edge]
      dict set shifts [get_full_name $port] rising_edge $edge [expr {$early - $late}]
    }
  }
}

# rewrite of the view: checks replaced, clock-to-output tables moved
set file [open $views/work/minke_$corner.lib]
set lines [split [read $file] \n]
close $file
set pin ""
set type ""
set edge ""
set replaced 0
set moved 0
set text {}
set comment "minke at $process from $::env(VIEWS_DB), written by write_timing_model and flow/scripts/views_model.tcl.\
 Setup and hold constraints include the OCV derates, and chain and scan inputs assume the slew of their twin outputs."
if {$corner eq "ff"} {
  append comment " Clock-to-output delays are the earliest arrivals, for hold."
}
foreach line $lines {
  set words [string trim $line]
  if {[regexp {^comment\s*:} $words]} {
    set line [regsub {:.*} $line ": \"$comment\";"]
  } elseif {[regexp {^pin\("(.*)"\)} $words -> pin]} {
    set type ""
  } elseif {[regexp {^timing_type : (\w+);} $words -> type]} {
    set edge ""
  } elseif {[regexp {^(rise|fall)_constraint\(} $words -> edge]} {
  } elseif {[regexp {^cell_(rise|fall)\(} $words -> edge]} {
  } elseif {[regexp {_transition\(} $words]} {
    set edge ""
  } elseif {$edge ne "" && [dict exists $constraints $pin $type] && [regexp {^values\("} $words]} {
    set value [dict get $constraints $pin $type $edge]
    if {abs($value) > 1e20} {
      error "the view has a $type constraint on $pin, but the timer finds no path"
    }
    set line [regsub {values\("[^"]*"\)} $line [format {values("%.5f")} $value]]
    set edge ""
    incr replaced
  } elseif {$edge ne "" && [dict exists $shifts $pin $type] && [regexp {^values\("(.*)"\)} $words -> values]} {
    set shift [dict get $shifts $pin $type $edge]
    set values [lmap value [split [string map {" " ""} $values] ,] { format %.5f [expr {$value + $shift}] }]
    set line [regsub {values\("[^"]*"\)} $line "values(\"[join $values ,]\")"]
    set edge ""
    incr moved
  }
  lappend text $line
}
if {$replaced != 4 * [llength $inputs] || $moved != 2 * [dict size $shifts]} {
  error "$replaced constraints replaced and $moved tables moved in the view, expected [expr {4 * [llength $inputs]}] and [expr {2 * [dict size $shifts]}]"
}
set file [open $views/work/minke_${corner}_final.lib w]
puts -nonewline $file [join $text \n]
close $file
puts "view $view: $replaced setup and hold constraints measured with the derates, $moved clock-to-output tables moved to the earliest arrival"

# Insertion delay as the view holds it, without the derates, the way the port budgets
# count it: the mean latency at the registers.
source /opt/signoff/sdc.tcl
set insertion [mean_clock_arrival clk]
if {$::clock_tree_built} {
  report_clock_latency -clocks clk -digits 1
}
set file [open $views/insertion_$corner.txt w]
puts $file [format "%.1f" $insertion]
close $file
puts [format "insertion delay at %s: mean %.1f ps over the registers" $process $insertion]

# The outputs get their names only now, so that make never takes a broken run for done.
file rename -force $views/work/input_slew_$corner.sdc $views/input_slew_$corner.sdc
file rename -force $views/work/minke_${corner}_final.lib $view
