# Hand-off views of one database: abstract, netlist, parasitics, constraints and pin order

source flow/scripts/settings.tcl
set_thread_count $::env(VIEWS_THREADS)
set views $::env(VIEWS_DIR)
read_corners
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# abstract
write_abstract_lef $views/minke.lef

# netlist without the cells that have no Liberty, such as taps and fillers
set physical_only {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $physical_only && [sta::find_liberty_cell $name] eq "NULL"} {
    lappend physical_only $name
  }
}
puts "netlist leaves out: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $views/minke.v

# Parasitics are extracted once the design is routed. Before that they are estimated
# from the placement, so that the scripts can be run on an earlier database.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {$routed} {
  puts "parasitics: extracted with $platform/rcx_patterns.rules"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/minke.spef
} else {
  puts "parasitics: estimated from the placement (the database is not routed)"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement -spef_file $views/minke.spef
  # One file is written per corner, with the same RC in each, because ASAP7 has one RC set.
  file rename -force $views/minke_slow.spef $views/minke.spef
  file delete $views/minke_fast.spef
}
read_spef $views/minke.spef

# hand-off constraints of mode func
set ::clock_tree_built [expr {$::env(VIEWS_CLOCK) eq "propagated"}]
read_sdc_strict constraints/func.sdc
write_sdc -no_timestamp -digits 3 $views/minke.sdc

# pin order
set pin_order_file $views/minke.pins
set pin_order_source $::env(VIEWS_DB)
source scripts/pin_order.tcl
