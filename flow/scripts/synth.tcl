# Yosys: minke's synthesis script (SYNTH_SCRIPT). It runs the flow's own synthesis script unchanged, and maps
# full adders in the modules that FULL_ADDER_MODULES selects ahead of flip-flop mapping, where the flow would use
# ADDER_MAP_FILE for every module. The wrapper is defined before the flow imports Yosys's commands, and the
# import leaves a command that already exists alone.
proc dfflibmap {args} {
  if {[info exists ::env(FULL_ADDER_MODULES)] && $::env(FULL_ADDER_MODULES) ne ""} {
    set work $::env(OBJECTS_DIR)
    yosys log "minke: full adders in the modules $::env(FULL_ADDER_MODULES)"
    yosys select -set full_adder_units {*}$::env(FULL_ADDER_MODULES)
    if {[llength [tee -q -s result.string select -list @full_adder_units]] == 0} {
      error "minke: FULL_ADDER_MODULES ($::env(FULL_ADDER_MODULES)) selects nothing"
    }
    yosys extract_fa -fa @full_adder_units
    yosys opt_clean @full_adder_units
    # each adder's polarity, from the adders around it
    yosys select @full_adder_units
    yosys write_json -selected $work/full_adders.json
    yosys select -clear
    exec python3 $::env(FULL_ADDER_POLARITY) $work/full_adders.json > $work/full_adders_inverted.tsv \
      2> $::env(REPORTS_DIR)/full_adder_polarity.txt
    set file [open $work/full_adders_inverted.tsv]
    set count 0
    foreach line [split [read $file] \n] {
      if {$line eq ""} continue
      lassign [split $line \t] module cell
      rtlil::set_param -uint $module $cell POLARITY 1
      incr count
    }
    close $file
    yosys log "minke: $count full adders take inverted inputs"
    file delete $work/full_adders.json
    yosys techmap -map $::env(FULL_ADDER_MAP) @full_adder_units
    yosys techmap @full_adder_units
    yosys opt -fast -purge @full_adder_units
  }
  yosys dfflibmap {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl
