# ECO 1, broadcast configuration: release 1.0's sources patched in a copy, the copy's synthesis and the reference
# netlist for the equivalence check, the ECO stage on release 1.0's final database, and the ECO level's checks.
# Release 1.0's own sources, flow and build are not touched: everything here is written under $(ECO_DIR).

ECO_DIR ?= build/eco1
ECO_SRC = $(ECO_DIR)/src
# the copy's build folder is $(ECO_DIR)/build, a link from the copy, so that a new copy keeps its results
ECO_BUILD = $(ECO_DIR)/build
ECO_FLOW = $(ECO_BUILD)/flow
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_TREE = Makefile design.json constraints eco flow model row rtl scripts tb tests
ECO_TREE_FILES := $(shell find $(ECO_TREE) -type f -not -name '*.pyc' 2>/dev/null | sort)

$(eval $(call content_stamp,eco1_src,$(ECO_PATCHES) eco/design_json.py $(ECO_TREE_FILES)))

.PHONY: eco1-src eco1-synth eco1-reference

eco1-src: $(ECO_DIR)/design.json

# The copy: release 1.0's tree with the patches applied. Its test cases must stay those of release 1.0, since
# sign-off runs the copy's bench from the project's root.
$(ECO_DIR)/design.json: $(STAMPS)/eco1_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_BUILD)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	ln -s ../build $(ECO_SRC)/build
	for p in $(ECO_PATCHES); do grep -q "^--- " $$p || continue; patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$p; done
	diff -r tests/cases $(ECO_SRC)/tests/cases
	python3 eco/design_json.py $(ECO_SRC) > $@.tmp
	mv $@.tmp $@

include eco/bench.mk

# synthesis of the patched copy, with release 1.0's settings, and the reference netlist (release 1.0's netlist with
# the touched modules from the copy's synthesis)
ECO_TOUCHED = engine_config minke

eco1-synth: $(ECO_DIR)/reference.v

$(ECO_FLOW)/1_synth.v: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth

$(ECO_DIR)/reference.v $(ECO_DIR)/modules.txt &: $(FLOW_DIR)/1_synth.v $(ECO_FLOW)/1_synth.v eco/compare_modules.py
	python3 eco/compare_modules.py $(FLOW_DIR)/1_synth.v $(ECO_FLOW)/1_synth.v $(ECO_DIR)/reference.v \
	  $(ECO_DIR)/modules.txt $(ECO_TOUCHED)

# ECO stage on release 1.0's final database: edit, place, route, fill, extract, time, GDS
ECO_STAGE = /usr/bin/time -f '$(1): %e s, %M kB peak' $(2) 2>&1 | tee $(ECO_FLOW)/logs/eco_$(1).log
ECO_ENV = ECO_START_DB=$(FLOW_DIR)/6_final.odb ECO_EDIT_DB=$(ECO_FLOW)/eco_1_edit.odb \
  ECO_PLACE_DB=$(ECO_FLOW)/eco_2_place.odb ECO_ROUTE_DB=$(ECO_FLOW)/eco_3_route.odb \
  ECO_CHANGED_NETS=$(ECO_FLOW)/changed_nets.txt ECO_REMOVED_FILL=$(ECO_FLOW)/removed_fill.txt \
  ECO_ROUTE_DRC=$(ECO_FLOW)/reports/eco_route_drc.rpt ECO_REPORTS=$(ECO_FLOW)/reports \
  ECO_FINAL_DB=$(ECO_FLOW)/6_final.odb ECO_FINAL_DEF=$(ECO_FLOW)/6_final.def ECO_FINAL_V=$(ECO_FLOW)/6_final.v

$(eval $(call content_stamp,eco1_edit,eco/scripts/edit.tcl $(SETTINGS)))
$(eval $(call content_stamp,eco1_place,eco/scripts/place.tcl $(SETTINGS)))
$(eval $(call content_stamp,eco1_route,eco/scripts/route.py eco/scripts/route_rounds.sh))
$(eval $(call content_stamp,eco1_fill,eco/scripts/fill.tcl $(SETTINGS)))

.PHONY: eco1-route eco1-final eco1-timing eco1-gds

$(ECO_FLOW)/eco_1_edit.odb $(ECO_FLOW)/changed_nets.txt &: $(FLOW_DIR)/6_final.odb $(STAMPS)/eco1_edit
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	$(ECO_ENV) $(call ECO_STAGE,edit,$(OPENROAD) eco/scripts/edit.tcl)

$(ECO_FLOW)/eco_2_place.odb: $(ECO_FLOW)/eco_1_edit.odb $(STAMPS)/eco1_place
	$(ECO_ENV) $(call ECO_STAGE,place,$(OPENROAD) eco/scripts/place.tcl)

# The route step fails unless every held net's wire is unchanged and the router leaves no violation, within
# three rounds (eco/scripts/route_rounds.sh); the track assignment's counts stay in its log.
$(ECO_FLOW)/eco_3_route.odb: $(ECO_FLOW)/eco_2_place.odb $(ECO_FLOW)/changed_nets.txt $(STAMPS)/eco1_route
	$(ECO_ENV) $(call ECO_STAGE,route,sh eco/scripts/route_rounds.sh)
	grep -q '^eco route: done in round' $(ECO_FLOW)/logs/eco_route.log
	grep 'DRT-018[46]' $(ECO_FLOW)/logs/eco_route.log

eco1-route: $(ECO_FLOW)/eco_3_route.odb

$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v &: $(ECO_FLOW)/eco_3_route.odb $(STAMPS)/eco1_fill
	$(ECO_ENV) $(call ECO_STAGE,fill,$(OPENROAD) eco/scripts/fill.tcl)

$(ECO_FLOW)/6_final.spef: $(ECO_FLOW)/6_final.odb
	EXTRACT_DB=$< EXTRACT_SPEF=$@ $(call ECO_STAGE,extract,$(OPENROAD) flow/scripts/extract.tcl)

eco1-final: $(ECO_FLOW)/6_final.spef

# Every corner and mode in a session of its own, with sign-off's mode constraints and port budgets.
ECO_CORNERS = ss tt ff
ECO_MODES = func shift
ECO_THROUGH = u_config/eco_*/Y u_config/_406_/Y _15_/Y
ECO_TIMING = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_FLOW)/timing/$(mode)_$(corner).txt))

$(ECO_FLOW)/timing/%.txt: $(ECO_FLOW)/6_final.spef eco/scripts/timing.tcl $(SDC) constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) ECO_TIMING_DB=$(ECO_FLOW)/6_final.odb \
	  ECO_TIMING_SPEF=$< ECO_TIMING_REPORT=$@ ECO_TIMING_THROUGH="$(ECO_THROUGH)" \
	  $(OPENROAD) eco/scripts/timing.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

eco1-timing: $(ECO_TIMING)
	@cat $^
	@! grep -h ' worst -' $^

# the GDS by release 1.0's own rule, run in the copy on the ECO's DEF
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def | $(ECO_DIR)/design.json
	rm -f $@
	$(MAKE) --no-print-directory -C $(ECO_SRC) -o build/flow/6_final.def build/flow/6_final.gds

eco1-gds: $(ECO_FLOW)/6_final.gds

# release 1.0's own database timed by the same script, for the record of the ECO's timing
ECO_RELEASE_TIMING = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/timing_release/$(mode)_$(corner).txt))

$(ECO_DIR)/timing_release/%.txt: $(FLOW_DIR)/6_final.spef eco/scripts/timing.tcl $(SDC) constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	ECO_MODE=$(word 1,$(subst _, ,$*)) ECO_CORNER=$(word 2,$(subst _, ,$*)) ECO_TIMING_DB=$(FLOW_DIR)/6_final.odb \
	  ECO_TIMING_SPEF=$< ECO_TIMING_REPORT=$@ ECO_TIMING_THROUGH="u_config/_406_/Y _15_/Y" \
	  $(OPENROAD) eco/scripts/timing.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

eco1-timing-release: $(ECO_RELEASE_TIMING)
	@cat $^

# the project's own scripts on the ECO's database, run in the copy, whose build folder holds the ECO's final files
ECO_FINAL_FILES = 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds
ECO_ASSUME = $(foreach file,$(ECO_FINAL_FILES),-o build/flow/$(file))

.PHONY: eco1-own-checks eco1-signoff eco1-function

eco1-own-checks: $(addprefix $(ECO_FLOW)/,$(ECO_FINAL_FILES)) | $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC) $(ECO_ASSUME) -k -j 3 own-checks

# the ECO level's sign-off, recorded in runs/signoff.csv, beside its own scripts
ECO_SIGNOFF = signoff run signoff/minke_eco1.toml

eco1-signoff: $(addprefix $(ECO_FLOW)/,$(ECO_FINAL_FILES)) $(ECO_DIR)/reference.v
	@mkdir -p build/signoff
	status=0; \
	$(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) --record > build/signoff/eco1-run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory eco1-own-checks > build/signoff/eco1-own-checks.log 2>&1 || status=1; \
	wait $$run || status=1; \
	cat build/signoff/eco1-run.log build/signoff/eco1-own-checks.log; \
	exit $$status

# the ECO level's lock, design and bench checks, which need only the patched sources
eco1-function: $(ECO_DIR)/design.json
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/eco1-function

# The edit must refuse a database that is not release 1.0's final one: here the ECO's own, which holds its nets.
.PHONY: eco1-edit-fault
eco1-edit-fault: $(ECO_FLOW)/6_final.odb
	@mkdir -p $(ECO_FLOW)/faults
	! ECO_START_DB=$< ECO_EDIT_DB=$(ECO_FLOW)/faults/edit.odb ECO_CHANGED_NETS=$(ECO_FLOW)/faults/changed_nets.txt \
	  $(OPENROAD) eco/scripts/edit.tcl > $(ECO_FLOW)/faults/edit.log 2>&1
	grep -q 'eco: u_config/broadcast is taken' $(ECO_FLOW)/faults/edit.log
	@echo "eco1-edit-fault: the edit refuses a database that already holds its nets"

# pictures: the ECO's cells and wires (doc/images/eco1.png) and the ECO database's placement by unit
# (doc/images/placed.png); both files are made by this target
ECO_WINDOW = 39.0 73.0 50.5 80.0

.PHONY: eco1-picture
eco1-picture: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/changed_nets.txt
	openroad -python -no_init -no_splash -exit eco/picture_dump.py $< $(ECO_FLOW)/changed_nets.txt \
	  $(ECO_FLOW)/reports/eco_picture.tsv $(ECO_WINDOW)
	klayout -zz -r eco/picture.py -rd tsv=$(ECO_FLOW)/reports/eco_picture.tsv -rd png=doc/images/eco1.png
	PICTURE_DB=$< PICTURE_TSV=$(ECO_FLOW)/reports/placement.tsv $(OPENROAD) scripts/placement_dump.tcl
	klayout -zz -r scripts/layout_picture.py -rd tsv=$(ECO_FLOW)/reports/placement.tsv -rd png=doc/images/placed.png
