# Minke-TRE: build targets

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
LANES ?= 4
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export FLOW_HOME FLOW_DIR DONT_USE_CELLS

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_DIR)/orfs VERILOG_FILES="$(RTL)" LANES=$(LANES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/minke/base
OPENROAD = openroad -no_init -no_splash -exit
SETTINGS = flow/scripts/settings.tcl
SDC = constraints/flow.sdc constraints/clock.sdc constraints/ports.sdc

# the database that CI places and checks
CHECK_DB ?= $(FLOW_DIR)/3_2_scan_chains.odb
EARLY_DB ?= $(CHECK_DB)

# one OpenROAD stage, logged with its run time and peak memory
define stage
@mkdir -p $(FLOW_DIR)/logs
/usr/bin/time -f '$(1): %e s, %M kB peak' $(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
endef

# A stage is redone when the content of its inputs changes, not their dates, because a new checkout gives every
# file a new date while build/ may be kept. Each stage's inputs are hashed into a stamp, which is rewritten only
# when the hash changes, and the stage depends on the stamp.
STAMPS = $(FLOW_DIR)/stamps

define content_stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL) flow/config.mk $(SDC) flow/scripts/unit_cells.tcl flow/scripts/inline_trees.tcl \
  flow/scripts/synth.tcl flow/scripts/adder_polarity.py flow/yosys/full_adders.v))
$(foreach step,floorplan macros pins taps pdn scan_swap,\
  $(eval $(call content_stamp,$(step),flow/scripts/$(step).tcl $(SETTINGS))))
$(foreach step,global_place scan_stitch place,\
  $(eval $(call content_stamp,$(step),flow/scripts/$(step).tcl $(SETTINGS) $(SDC))))
$(foreach step,cts global_route detail_route final,\
  $(eval $(call content_stamp,$(step),flow/scripts/$(step).tcl $(SETTINGS) flow/scripts/late_settings.tcl $(SDC) constraints/func.sdc)))
$(eval $(call content_stamp,eco,flow/scripts/eco.tcl flow/scripts/vt_recover.tcl flow/scripts/vt_repair.tcl flow/scripts/eco_resize.tcl flow/scripts/extract.tcl $(SETTINGS) flow/scripts/late_settings.tcl $(SDC)))

.PHONY: FORCE
FORCE:

$(eval $(call content_stamp,slew_buffer,flow/scripts/eco_slew_buffer.tcl flow/scripts/vt_repair.tcl eco/scripts/route.py eco/scripts/route_rounds.sh $(SETTINGS) flow/scripts/late_settings.tcl $(SDC)))

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-fault early
.PHONY: macros pins taps pdn global-place scan-chains cts global-route route eco slew-buffer final gds

synth: $(FLOW_DIR)/1_synth.odb
macros: $(FLOW_DIR)/2_2_macros.odb
pins: $(FLOW_DIR)/2_3_pins.odb
taps: $(FLOW_DIR)/2_4_taps.odb
pdn: $(FLOW_DIR)/2_5_pdn.odb
floorplan: $(FLOW_DIR)/2_floorplan.odb
global-place: $(FLOW_DIR)/3_1_global_place.odb
scan-chains: $(FLOW_DIR)/3_2_scan_chains.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
slew-buffer: $(FLOW_DIR)/5_4_slew.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
ci-flow: $(FLOW_DIR)/3_2_scan_chains.odb check-floorplan

$(FLOW_DIR)/1_synth.odb: $(STAMPS)/synth
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(ORFS) synth 2>&1 | tee $(FLOW_DIR)/logs/1_synth.log
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(FLOW_DIR)/orfs/reports/asap7/minke/base/full_adder_polarity.txt $(FLOW_DIR)/reports/
	$(OPENROAD) flow/scripts/unit_cells.tcl | tee $(FLOW_DIR)/reports/unit_cells.txt

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.odb $(STAMPS)/floorplan
	$(call stage,floorplan)

$(FLOW_DIR)/2_2_macros.odb: $(FLOW_DIR)/2_1_floorplan.odb $(STAMPS)/macros
	$(call stage,macros)

$(FLOW_DIR)/2_3_pins.odb: $(FLOW_DIR)/2_2_macros.odb $(STAMPS)/pins
	$(call stage,pins)

$(FLOW_DIR)/2_4_taps.odb: $(FLOW_DIR)/2_3_pins.odb $(STAMPS)/taps
	$(call stage,taps)

$(FLOW_DIR)/2_5_pdn.odb: $(FLOW_DIR)/2_4_taps.odb $(STAMPS)/pdn
	$(call stage,pdn)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_5_pdn.odb $(STAMPS)/scan_swap
	$(call stage,scan_swap)

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_floorplan.odb $(STAMPS)/global_place
	$(call stage,global_place)

$(FLOW_DIR)/3_2_scan_chains.odb: $(FLOW_DIR)/3_1_global_place.odb $(STAMPS)/scan_stitch
	$(call stage,scan_stitch)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_2_scan_chains.odb $(STAMPS)/place
	$(call stage,place)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(STAMPS)/cts
	$(call stage,cts)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(STAMPS)/global_route
	$(call stage,global_route)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb $(STAMPS)/detail_route
	$(call stage,detail_route)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_route.odb $(STAMPS)/eco
	$(call stage,eco)

# Slew ECO: a strong buffer beside the driver of each net that the ECO stage leaves over the slew limit, and the two
# nets of each routed with every other net held (flow/scripts/eco_slew_buffer.tcl, eco/scripts/route.py). With no
# such net the database passes on unchanged.
$(FLOW_DIR)/5_4_slew.odb: $(FLOW_DIR)/5_3_eco.odb $(STAMPS)/slew_buffer
	$(call stage,eco_slew_buffer)
	if [ -s $(FLOW_DIR)/slew_changed_nets.txt ]; then \
	  ECO_PLACE_DB=$(FLOW_DIR)/5_4_slew_place.odb ECO_CHANGED_NETS=$(FLOW_DIR)/slew_changed_nets.txt \
	    ECO_ROUTE_DRC=$(FLOW_DIR)/reports/slew_route_drc.rpt ECO_ROUTE_DB=$@ \
	    /usr/bin/time -f 'slew_route: %e s, %M kB peak' sh eco/scripts/route_rounds.sh \
	    2>&1 | tee $(FLOW_DIR)/logs/slew_route.log; \
	  grep -q '^eco route: done in round' $(FLOW_DIR)/logs/slew_route.log; \
	else \
	  cp $(FLOW_DIR)/5_4_slew_place.odb $@; \
	fi

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef &: \
  $(FLOW_DIR)/5_4_slew.odb $(STAMPS)/final
	$(call stage,final)

# GDS streamed by KLayout from the final DEF, with the cells' GDS of every Vt merged in.
# The SRAM is a blackbox in the kit, so its cell stays empty. The technology file
# must be written beside the DEF, because its LEF paths count from the DEF's folder.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(FLOW_DIR)/klayout_tech.lef $(CELL_LEFS) \
	  --reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=minke -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log
	! grep -q 'ERROR' $(FLOW_DIR)/logs/gds.log

check-floorplan: $(CHECK_DB) $(FLOW_DIR)/2_floorplan.odb
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placement with one SRAM turned the wrong way.
check-floorplan-fault: $(CHECK_DB)
	@mkdir -p $(FLOW_DIR)/faults
	IN_DB=$(CHECK_DB) OUT_DB=$(FLOW_DIR)/faults/rotated_sram.odb $(OPENROAD) tests/faults/rotated_sram.tcl
	! CHECK_DB=$(FLOW_DIR)/faults/rotated_sram.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(FLOW_DIR)/faults/rotated_sram.log
	grep -q "FAIL sram orientation" $(FLOW_DIR)/faults/rotated_sram.log

early: $(EARLY_DB)
	signoff run signoff/minke.toml --early $(EARLY_DB) | tee $(FLOW_DIR)/early.log

# bench, model and sign-off
include tb/bench.mk
include tb/seeder.mk
include tb/row.mk
include flow/views.mk flow/checks.mk flow/gate.mk
include eco/eco.mk
-include derivative/derivative.mk

SIGNOFF = signoff run signoff/minke.toml

.PHONY: model-check function ci signoff own-checks

model-check:
	python3 tests/test_model.py

# lock, design, bench, coverage and mutants need only the sources
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The whole sign-off on the final layout, recorded in runs/signoff.csv, and the project's own scripts for what the
# command does not measure, side by side, each into its own log, printed when both have ended. Release 1.0 comes
# first, then the ECO level (eco/eco.mk). Every part always runs; the target fails if any does.
SIGNOFF_JOBS ?= 10

signoff: $(FLOW_DIR)/6_final.gds
	@mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --record > build/signoff/run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory -k -j 3 own-checks > build/signoff/own-checks.log 2>&1 || status=1; \
	wait $$run || status=1; \
	cat build/signoff/run.log build/signoff/own-checks.log; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	exit $$status

own-checks: views row clock-tree scan-shift four-state idle-power slvt-share

# what CI runs at every landing: the RTL checks of the three levels beside the flow through global placement,
# the four-state run, then the placed database against the floorplan rules and sign-off's early checks
ci: model-check
	$(MAKE) --no-print-directory -j 6 function eco1-function l3-function l3-stream-interval row-reset ci-flow \
	  stream-interval stream-interval-lanes3
	$(MAKE) --no-print-directory four-state four-state-fault check-floorplan-fault gate-monitor-fault latency-fault interval-fault \
	  adder-polarity adder-polarity-fault settings-fault reservations-fault first-slot-fault kind-order-fault bench-random \
	  row-slack-fault l3-stream-interval-fault \
	  seeder-unit seeder-unit-fault seeder-schedule-fault stream-interval-fault seeding-fault
	$(MAKE) --no-print-directory early

# layout pictures: the placement by unit (doc/images/placed.png, from PICTURE_DB) and the routed metal from the
# GDS (doc/images/routed.png); both files are made by this target
PICTURE_DB ?= $(FLOW_DIR)/6_final.odb
.PHONY: picture
picture: $(PICTURE_DB) $(FLOW_DIR)/6_final.gds
	PICTURE_DB=$(PICTURE_DB) PICTURE_TSV=$(FLOW_DIR)/reports/placement.tsv $(OPENROAD) scripts/placement_dump.tcl
	klayout -zz -r scripts/layout_picture.py -rd tsv=$(FLOW_DIR)/reports/placement.tsv -rd png=doc/images/placed.png
	klayout -zz -r scripts/gds_picture.py -rd gds=$(FLOW_DIR)/6_final.gds -rd png=doc/images/routed.png
