# Fill, final database, netlist, DEF and parasitics

source flow/scripts/late_settings.tcl
read_corners
read_db $build/5_4_slew.odb

# Fillers and decaps of every Vt, as the platform lists them: with one Vt's masters only, the filler
# placement stops on the others' implant (DPL-0050, No fillers found for RVTN)
set filler_masters {}
foreach vt {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $filler_masters
global_connect
check_placement -verbose
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# one RC set in the kit, so one SPEF for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

set ::clock_tree_built 1
read_sdc_strict constraints/func.sdc
set_propagated_clock [all_clocks]
# read for each corner: a single read leaves the fast corner without parasitics
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast -format full_clock_expanded
puts [format "func, setup at SS: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts [format "func, hold at FF: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
report_design_area
