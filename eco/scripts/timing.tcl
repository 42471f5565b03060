# ECO timing at one corner and mode, with sign-off's mode constraints and port budgets, in a session of its own
# so that every figure comes from a full timing update

source flow/scripts/settings.tcl
set_thread_count 2
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set process [string toupper $corner]

# cell Liberty of the corner, SRAM at its typical view
foreach vt {L R SL} {
  foreach {group release} $cell_libraries {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/$sram_master.lib
read_db $::env(ECO_TIMING_DB)
read_spef $::env(ECO_TIMING_SPEF)

set ::clock_tree_built 1
read_sdc_strict constraints/$mode.sdc
set_propagated_clock [all_clocks]

# figures
set report [open $::env(ECO_TIMING_REPORT) w]
foreach {check minmax} {setup max hold min} {
  puts $report [format "%s %s %s worst %.2f total %.2f" $mode $process $check \
    [sta::worst_slack -$minmax] [sta::total_negative_slack -$minmax]]
}

# paths through the decode, before and after the ECO
foreach pin [get_pins $::env(ECO_TIMING_THROUGH)] {
  foreach {check minmax} {setup max hold min} {
    set path [find_timing_paths -through $pin -path_delay $minmax -group_path_count 1]
    puts $report [format "%s %s %s through %s %.2f to %s" $mode $process $check [get_full_name $pin] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
