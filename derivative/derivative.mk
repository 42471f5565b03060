# Derivative minke_l3: the engine's sources with ECO 1 at three lanes under their own top name, in a copy with its
# own build folder. Nothing of minke or the ECO level is touched: everything here is written under $(L3_DIR).

L3_DIR ?= build/l3
L3_SRC = $(L3_DIR)/src
# the copy's build folder is $(L3_DIR)/build, a link from the copy, so that a new copy keeps its results
L3_BUILD = $(L3_DIR)/build
L3_FLOW = $(L3_BUILD)/flow
L3_PATCHES = derivative/design.patch derivative/flow.patch derivative/check.patch derivative/latency.patch \
  derivative/handoff.patch

$(eval $(call content_stamp,l3_src,$(ECO_PATCHES) eco/design_json.py $(ECO_TREE_FILES) derivative/derivative.mk \
  derivative/rename.sed $(L3_PATCHES)))

.PHONY: l3-src l3-synth l3-size l3-function l3-place l3-placed-report l3-early l3-check-floorplan l3-check-floorplan-fault
.PHONY: l3-latency-record l3-interval-record l3-picture

l3-src: $(L3_DIR)/design.json

# The copy: the project's tree with ECO 1's patches, then the derivative's own changes. The top file is renamed
# before the derivative's patches, so that they name rtl/minke_l3.sv. The test cases must stay the root's, since
# sign-off runs the copy's bench from the project's root. The greps stop a sed script that no longer matches,
# which sed itself would not report.
$(L3_DIR)/design.json: $(STAMPS)/l3_src
	rm -rf $(L3_SRC)
	mkdir -p $(L3_SRC) $(L3_BUILD)
	cp -r $(ECO_TREE) $(L3_SRC)/
	ln -s ../build $(L3_SRC)/build
	for p in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(L3_SRC) < $$p; done
	mv $(L3_SRC)/rtl/minke.sv $(L3_SRC)/rtl/minke_l3.sv
	sed -i -f derivative/rename.sed $(L3_SRC)/rtl/minke_l3.sv $(L3_SRC)/tb/*.sv
	for p in $(L3_PATCHES); do grep -q "^--- " $$p || continue; patch -p1 --no-backup-if-mismatch -s -d $(L3_SRC) < $$p; done
	grep -q '^module minke_l3 #($$' $(L3_SRC)/rtl/minke_l3.sv
	grep -q '^`define MINKE_LANES 3$$' $(L3_SRC)/rtl/minke_l3.sv
	grep -q '^`define MINKE_LANES 3$$' $(L3_SRC)/tb/minke_tb.sv
	! grep -nE '^ *minke (dut|engine) \($$' $(L3_SRC)/tb/*.sv
	diff -r tests/cases $(L3_SRC)/tests/cases
	python3 eco/design_json.py $(L3_SRC) > $@.tmp
	mv $@.tmp $@

# synthesis of the copy with the engine's settings at three lanes, and its count by sign-off's rule
l3-synth: $(L3_DIR)/design.json
	$(MAKE) --no-print-directory -C $(L3_SRC) synth

L3_SIGNOFF = signoff run signoff/minke_l3.toml

l3-size: l3-synth
	$(L3_SIGNOFF) --only size --out build/signoff/l3-size

# the level's lock, design and bench checks, which need only the copy's sources
l3-function: $(L3_DIR)/design.json
	$(L3_SIGNOFF) --only lock,design,bench --out build/signoff/l3-function

# floorplan and placement in the copy, one stage after another (each pins its own threads)
l3-place: $(L3_DIR)/design.json
	$(MAKE) --no-print-directory -C $(L3_SRC) place

# The database that the early checks and the floorplan check read, named from the copy's folder.
L3_CHECK_DB ?= build/flow/3_place.odb

# Setup at SS, the worst paths and a congestion estimate of the placed database, and its picture by unit
# ($(L3_DIR)/placed.png).
l3-placed-report: l3-place
	cd $(L3_SRC) && REPORT_DB=$(L3_CHECK_DB) REPORT_DIR=build/flow/reports/placed \
	  $(OPENROAD) $(CURDIR)/derivative/placed_report.tcl | tee build/flow/logs/placed_report.log
	python3 scripts/worst_paths.py $(L3_FLOW)/reports/placed/setup_ss.rpt 10 > $(L3_FLOW)/reports/placed/worst_paths.rst
	PICTURE_DB=$(L3_SRC)/$(L3_CHECK_DB) PICTURE_TSV=$(L3_FLOW)/reports/placement.tsv $(OPENROAD) scripts/placement_dump.tcl
	klayout -zz -r scripts/layout_picture.py -rd tsv=$(L3_FLOW)/reports/placement.tsv -rd png=$(L3_DIR)/placed.png

# the copy's flow from the placement on: clock tree, global and detailed route, ECO stage, final and GDS; the
# detailed route takes most of the machine's memory, so nothing else heavy runs beside it
.PHONY: l3-gds
l3-gds: $(L3_DIR)/design.json
	$(MAKE) --no-print-directory -C $(L3_SRC) gds

l3-early: l3-place
	$(L3_SIGNOFF) --early $(L3_SRC)/$(L3_CHECK_DB) --out build/signoff/l3-early | tee $(L3_FLOW)/early.log

# the copy's floorplan check, which holds the derivative's corner, seeder and die rules
l3-check-floorplan: l3-place
	$(MAKE) --no-print-directory -C $(L3_SRC) check-floorplan CHECK_DB=$(L3_CHECK_DB)

# The check must fail on a placement with lane 2's bank pair moved into the south-east corner.
l3-check-floorplan-fault: l3-place
	@mkdir -p $(L3_FLOW)/faults
	IN_DB=$(L3_SRC)/$(L3_CHECK_DB) OUT_DB=$(L3_FLOW)/faults/lane2_south_east.odb \
	  $(OPENROAD) derivative/faults/lane2_south_east.tcl
	! (cd $(L3_SRC) && CHECK_DB=build/flow/faults/lane2_south_east.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee build/flow/faults/lane2_south_east.log)
	grep -q "^FAIL sram corners: lane 2 bank 0 in the wrong corner" $(L3_FLOW)/faults/lane2_south_east.log
	@echo "l3-check-floorplan-fault: the check fails with lane 2's pair in the south-east corner"

# the derivative's layout pictures, as the engine's picture target makes them: the placement by unit
# (doc/images/l3_placed.png) from L3_PICTURE_DB and the routed metal from the GDS (doc/images/l3_routed.png); both
# files are made by this target
L3_PICTURE_DB ?= $(L3_FLOW)/6_final.odb

l3-picture: $(L3_PICTURE_DB) $(L3_FLOW)/6_final.gds
	PICTURE_DB=$(L3_PICTURE_DB) PICTURE_TSV=$(L3_FLOW)/reports/picture.tsv $(OPENROAD) scripts/placement_dump.tcl
	klayout -zz -r scripts/layout_picture.py -rd tsv=$(L3_FLOW)/reports/picture.tsv -rd png=doc/images/l3_placed.png
	klayout -zz -r scripts/gds_picture.py -rd gds=$(L3_FLOW)/6_final.gds -rd png=doc/images/l3_routed.png

# the copy's bench for the records below, built in the copy and run from the project's root
L3_RECORD = $(L3_BUILD)/bench/record

$(L3_RECORD)/obj/Vminke_tb: $(L3_DIR)/design.json
	@mkdir -p $(L3_RECORD)
	cd $(L3_SRC) && $(BENCH_VERILATOR) --Mdir build/bench/record/obj -o Vminke_tb \
	  $$(python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
	      print(" ".join(d["files"] + b["files"] + ["-I" + i for i in d["inc"] + b["inc"]]))') \
	  tb/fakeram7_256x34.v tb/models/ICGx2_ASAP7_75t_L.v > build/bench/record/build.log 2>&1 \
	  || { grep -m 20 '%Error' build/bench/record/build.log; exit 1; }

# The derivative's latency record (tests/cases/latency_minke_l3.mem): each isolated jet's latency, the worst
# seeder jets included, as the copy's RTL gives it. Rewrite it only for an RTL change whose report explains the
# new cycle counts.
l3-latency-record: $(L3_RECORD)/obj/Vminke_tb
	$(L3_RECORD)/obj/Vminke_tb +test=latency +record_latency +period_ns=$(BENCH_PERIOD_NS) > $(L3_RECORD)/latency.log 2>&1
	grep -v -e '^- ' -e '^FIGURE ' $(L3_RECORD)/latency.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { echo "l3-latency-record: the run failed, see $(L3_RECORD)/latency.log"; exit 1; }
	[ $$(grep -c '^RECORD ' $(L3_RECORD)/latency.log) -eq $$((8 + $$(grep -c '^worst jet' $(L3_RECORD)/latency.log))) ] \
	  || { echo "l3-latency-record: $(L3_RECORD)/latency.log does not hold a latency for every jet"; exit 1; }
	{ echo "// Generated by make l3-latency-record (derivative/derivative.mk) from the latency run of minke_l3, do not edit."; \
	  echo "// Latency in cycles (hex) of each isolated jet, header into ring_in to result out of res_out."; \
	  sed -n 's/^RECORD //p' $(L3_RECORD)/latency.log; } > tests/cases/latency_minke_l3.mem
	@echo "l3-latency-record: tests/cases/latency_minke_l3.mem"

# The derivative's interval record (tests/cases/interval_minke_l3.mem), which its sign-off run list names: each
# workload stream's window, its cycles and its intervals, as the copy's RTL gives it. Rewrite it only for an RTL
# change whose report explains the new intervals.
l3-interval-record: $(L3_RECORD)/obj/Vminke_tb
	$(L3_RECORD)/obj/Vminke_tb +test=workload +record_interval +period_ns=$(BENCH_PERIOD_NS) > $(L3_RECORD)/workload.log 2>&1
	grep -v -e '^- ' -e '^FIGURE ' $(L3_RECORD)/workload.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { echo "l3-interval-record: the run failed, see $(L3_RECORD)/workload.log"; exit 1; }
	[ $$(grep -c '^RECORD ' $(L3_RECORD)/workload.log) -eq 3 ] \
	  || { echo "l3-interval-record: $(L3_RECORD)/workload.log does not hold three intervals"; exit 1; }
	{ echo "// Generated by make l3-interval-record (derivative/derivative.mk) from the workload run of minke_l3, do not edit."; \
	  echo "// Cycles and intervals (hex) in the window of each stream of the workload run."; \
	  sed -n 's/^RECORD //p' $(L3_RECORD)/workload.log; } > tests/cases/interval_minke_l3.mem
	@echo "l3-interval-record: tests/cases/interval_minke_l3.mem"

# The workload run of minke_l3 held to 55 cycles a jet on each of its streams, and the same held to 51, below the
# mean of its stream of the slowest seeder jets (52), which must fail.
.PHONY: l3-stream-interval l3-stream-interval-fault

l3-stream-interval: $(L3_RECORD)/obj/Vminke_tb
	$(L3_RECORD)/obj/Vminke_tb +test=workload +hold_interval +interval_record=interval_minke_l3.mem \
	  +period_ns=$(BENCH_PERIOD_NS) > $(L3_RECORD)/stream.log 2>&1 || true
	grep -e '^FIGURE jet_interval' -e '^ERROR' $(L3_RECORD)/stream.log || true
	grep -v -e '^- ' -e '^FIGURE ' $(L3_RECORD)/stream.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { echo "l3-stream-interval: a stream is over 55 cycles a jet, see $(L3_RECORD)/stream.log"; exit 1; }
	@echo "l3-stream-interval: every stream within 55 cycles a jet"

l3-stream-interval-fault: $(L3_RECORD)/obj/Vminke_tb
	$(L3_RECORD)/obj/Vminke_tb +test=workload +hold_interval=51 +interval_record=interval_minke_l3.mem \
	  +period_ns=$(BENCH_PERIOD_NS) > $(L3_RECORD)/stream_fault.log 2>&1 || true
	grep -q '^ERROR .*jet_interval_slowest_cycles: [0-9]* cycles a jet .*limit 51' $(L3_RECORD)/stream_fault.log
	grep -v -e '^- ' -e '^FIGURE ' $(L3_RECORD)/stream_fault.log | tail -n 1 | grep -qx 'BENCH FAIL'
	@echo "l3-stream-interval-fault: the run fails when held to 51 cycles a jet"

include derivative/latency.mk derivative/handoff.mk derivative/release.mk
