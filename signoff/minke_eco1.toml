# Minke-TRE engine macro after ECO 1 (broadcast configuration): sign-off configuration of the ECO level
include = "signoff/minke_eco1.limits.toml"
design = "build/eco1/design.json"
patience = 4

# The equivalence reference is release 1.0's synthesized netlist with engine_config and minke from the synthesis of
# the patched copy (build/eco1/modules.txt has the module comparison).
[files]
synth = "build/eco1/reference.v"
odb = "build/eco1/build/flow/6_final.odb"
gds = "build/eco1/build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# simulation model with a plain overwrite; the kit's model ORs each write into the old word
[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.v"]

# scan ports stand in the RTL and are wired when the chains are stitched
[[inserted]]
hold = { scan_en = 0, "SDFH*/SI" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells are swapped in after floorplan and stitched after global placement"

# Two registers of the RTL load only the value 1 and have no reset: the result word's top bit (a result word's
# type) and bit 0 of the configuration reply's code (1 for a reply, 3 for a refused request). Synthesis replaces
# each by a tie to 1, since from an unknown start it can only ever hold 1 once loaded, so the layout has no
# register for either. What they feed (bits 20 and 30 of each result-queue entry) rests on the random runs.
[[retimed]]
registers = ["result_word[30]", "u_config.own_code[0]"]
reason = "synthesis ties registers that only ever load 1 to a constant 1"

# the ECO starts from release 1.0's final database
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the released layout: seven cells added beside the decode, no released cell moved"

# Seven cells from the patch. The kit's LEF has no antenna values, so no diode is planned. Room is left for a hold
# repair of up to four delay cells on the ECO's own paths, each of which would add one net and change another.
[[goal]]
figure = "cells_added"
max = 11

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

# full load for power: the workload run's case sets, without the restarts and the slower streams after them
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
