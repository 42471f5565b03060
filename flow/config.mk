# ORFS synthesis of minke; floorplan onwards runs in flow/scripts

export DESIGN_NAME = minke
export PLATFORM = asap7

# design.json lists the RTL, so that the bench, sign-off and synthesis read the same files
DESIGN_JSON = design.json
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export VERILOG_INCLUDE_DIRS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
LANES ?= 4
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# slow corner, with every Vt; the first one named gives the flip-flops
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Keep every unit as its own module, so that cells can be counted per unit and stay together.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map and the ABC pass inside synth give slow arithmetic at 941 ps.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Full adders (runs/full-adders.rst): the lanes, their distance units and their multipliers map the 3:2
# compressors of their carry-save trees to the kit's full adder, each with the polarity that cancels the
# inverters between adders. So do the seeder's distance units and key multipliers, which keeps the engine
# under sign-off's ceiling of 150,000 cells. The rest of the seeder, the reduction and the divider keep ABC's gates,
# which their timing needs.
export SYNTH_SCRIPT = $(CURDIR)/flow/scripts/synth.tcl
export FULL_ADDER_MODULES = lane* distance_unit* pt_multiplier* kt_pair_distance* kt_key_multiplier*
export FULL_ADDER_MAP = $(CURDIR)/flow/yosys/full_adders.v
export FULL_ADDER_POLARITY = $(CURDIR)/flow/scripts/adder_polarity.py

# Carry-save trees are inlined into their units, so that the constant rows of a tree propagate instead of
# reaching kept modules as tie cells (194,863 -> 177,412 cells in the trial of runs/inline-trees.rst).
export SYNTH_CANONICALIZE_TCL = $(CURDIR)/flow/scripts/inline_trees.tcl

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
