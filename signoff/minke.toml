# Minke-TRE engine macro: sign-off configuration
include = "signoff/minke.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
# The scan data pins are held too. Left free, a stitched flip-flop's next state still names its chain neighbour,
# so registers that the RTL drops as unread look live, and the rtl check fails to pair those that synthesis merged.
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

# full load for power: the workload run's case sets, without the restarts and the slower streams after them
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
