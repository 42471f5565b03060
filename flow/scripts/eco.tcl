# ECO on the routed database, timed on its extracted parasitics: setup and hold repair by swaps between Vt twins,
# then Vt recovery by setup slack, then slew repair by swaps of the drivers of pins over the slew limit, and by a
# larger drive in the same place where a driver has no faster twin. The
# SLVT share of the synthesized netlist is over the specification's 32%, and SLVT cells with slack go to their
# LVT twins, which need no placement or routing change (flow/scripts/vt_recover.tcl).

source flow/scripts/late_settings.tcl
source flow/scripts/vt_recover.tcl
source flow/scripts/vt_repair.tcl
source flow/scripts/eco_resize.tcl

# extracted in a session of its own, since extraction drops the router's patches from the database
set env(EXTRACT_DB) $build/5_route.odb
set env(EXTRACT_SPEF) $build/5_route.spef
exec openroad -no_init -no_splash -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr

read_corners
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc_strict constraints/flow.sdc
set_propagated_clock [all_clocks]
# read for each corner: a single read leaves the fast corner without parasitics
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef

puts [format "before: setup at SS: WNS %.1f ps, TNS %.1f ps; hold at FF: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]

# Setup first, then hold, by swaps between Vt twins alone (flow/scripts/vt_repair.tcl). A repair that adds or
# resizes cells needs its nets routed again, and the detailed router, started on a routed database in a new
# session, assigns tracks to every net anew (seen in a trial on the first pass's routed database), which costs
# a whole detailed route.
# Targets of 2 ps: the first pass's sign-off read hold at FF within 0.4 ps of this stage's timer.
set swapped [vt_repair_setup slow 2 5]
set slowed [vt_repair_hold fast 2 20 5]
puts "eco: $swapped cells swapped to SLVT for setup, $slowed to a slower twin for hold"
puts [format "after the swaps: setup at SS: WNS %.1f ps, TNS %.1f ps; hold at FF: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]

# 31% leaves a point below the limit; 20 ps of setup slack stays on every path through a swapped cell
vt_recover 31.0 20 4000

# Last, since the recovery's LVT cells have longer transitions: the second pass left 17 pins over the 320 ps
# slew limit at SS after this stage (run record *Second routed pass*), driven by LVT and RVT cells among others.
set slew_swapped [vt_repair_slew slow 3]
puts "eco: $slew_swapped drivers swapped to SLVT for slew"

# Drivers still over the limit are SLVT already: a larger drive of the same function in the same place, its routes
# kept (flow/scripts/eco_resize.tcl). The final stage extracts the parasitics again.
set slew_resized [eco_resize_slew slow 0.9]
puts "eco: $slew_resized drivers resized for slew"

puts [format "after: setup at SS: WNS %.1f ps, TNS %.1f ps; hold at FF: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
write_db $build/5_3_eco.odb
