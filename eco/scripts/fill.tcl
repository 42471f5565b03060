# ECO 1 finish: antenna check, fill put back in the freed sites, and the ECO's final database, DEF and netlist

source flow/scripts/settings.tcl
read_db $::env(ECO_ROUTE_DB)

# The kit's LEF carries no antenna values, so this only confirms that nothing is judged here, as in the flow.
check_antennas -report_file $::env(ECO_REPORTS)/antenna.rpt

# fill and decaps of every Vt, as the flow's final stage places them
set filler_masters {}
foreach vt {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${name}_ASAP7_75t_$vt
  }
}
set before [llength [[ord::get_db_block] getInsts]]
filler_placement $filler_masters
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] fill and decap cells placed"
global_connect
check_placement -verbose

write_db $::env(ECO_FINAL_DB)
write_def $::env(ECO_FINAL_DEF)
write_verilog $::env(ECO_FINAL_V)
