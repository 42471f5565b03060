# Mode func for the Liberty views of write_timing_model

# There is no driving cell here, because write_timing_model counts the clock port's
# driving cell into every arc of the view. There are no port budgets either, because
# write_timing_model sets port delays aside. The hand-off SDC carries both.
set clock_period 941
source constraints/clock.sdc
set_case_analysis 0 [get_ports scan_en]

# The tree's insertion delay belongs in the arcs, so the clock is propagated once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}
