# Minke-TRE three-lane derivative minke_l3: sign-off configuration
include = "signoff/minke_l3.limits.toml"
design = "build/l3/design.json"
patience = 4

[files]
synth = "build/l3/build/flow/1_synth.v"
odb = "build/l3/build/flow/6_final.odb"
gds = "build/l3/build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/l3/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/l3/src/constraints/shift.sdc"]

# simulation model with a plain overwrite; the kit's model ORs each write into the old word
[[macro]]
name = "fakeram7_256x34"
model = ["build/l3/src/tb/fakeram7_256x34.v"]

# scan ports stand in the RTL and are wired when the chains are stitched
[[inserted]]
hold = { scan_en = 0, "SDFH*/SI" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells are swapped in after floorplan and stitched after global placement"

# full load for power: the workload run's case sets, without the restarts and the slower streams after them
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
