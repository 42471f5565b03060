# Derivative seeder: its unit bench and a search of its times, on the released sources with derivative/rtl/kt_seeder.sv
# in place of rtl/kt_seeder.sv, built under $(L3_SEEDER_DIR). CI runs the unit bench and its fault; the search runs by
# hand.

L3_SEEDER_DIR = build/l3seeder
L3_SEEDER_RTL = derivative/rtl/kt_seeder.sv
L3_SEEDER_VERILATOR = verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module kt_seeder_tb \
  -Wno-fatal -Wno-lint -Wno-style

.PHONY: l3-seeder-unit l3-seeder-unit-fault l3-seeder-one-axis-fault l3-seeder-search l3-seeder-search-fault

# Copy of the sources and the patched unit bench in $(1), built and run on both vector sets, with the fault script
# $(2) applied to the copy's seeder if given.
define l3_seeder_bench
	rm -rf $(1)
	mkdir -p $(1)/tb/unit
	cp -r rtl $(1)/
	cp $(L3_SEEDER_RTL) $(1)/rtl/kt_seeder.sv
	$(if $(2),sed -i -f $(2) $(1)/rtl/kt_seeder.sv && ! cmp -s $(L3_SEEDER_RTL) $(1)/rtl/kt_seeder.sv)
	cp tb/unit/kt_seeder_tb.sv $(1)/tb/unit/
	patch -p1 --no-backup-if-mismatch -s -d $(1) < derivative/seeder_tb.patch
	$(L3_SEEDER_VERILATOR) -y $(1)/rtl $(1)/rtl/kt_seeder.sv $(1)/tb/unit/kt_seeder_tb.sv --Mdir $(1)/obj \
	  -o Vkt_seeder_tb > $(1)/build.log 2>&1 || { grep -m 20 '%Error' $(1)/build.log; exit 1; }
	$(1)/obj/Vkt_seeder_tb +second_set=seeder_worst > $(1)/unit.log 2>&1 || true
	grep '^UNIT checked' $(1)/unit.log || true
endef

# The worst vectors must be the ones that the generator makes from the current tests/cases/jets_worst.mem.
L3_SEEDER_CASES = $(L3_SEEDER_DIR)/cases

l3-seeder-unit:
	rm -rf $(L3_SEEDER_CASES)
	python3 model/seeder_vectors.py --out $(L3_SEEDER_CASES)
	for file in seeder_worst_in.mem seeder_worst_out.mem; do \
	  cmp $(L3_SEEDER_CASES)/$$file tests/cases/$$file \
	    || { echo "l3-seeder-unit: tests/cases/$$file is stale, rerun model/seeder_vectors.py"; exit 1; }; \
	done
	$(call l3_seeder_bench,$(L3_SEEDER_DIR)/unit,)
	grep -q '^UNIT checked [0-9]* runs of [0-9]* vectors of seeder,' $(L3_SEEDER_DIR)/unit/unit.log
	grep -q '^UNIT checked [0-9]* runs of [0-9]* vectors of seeder_worst,' $(L3_SEEDER_DIR)/unit/unit.log
	grep -v '^- ' $(L3_SEEDER_DIR)/unit/unit.log | tail -n 1 | grep -qx 'UNIT PASS' \
	  || { grep -m 10 '^UNIT ERROR' $(L3_SEEDER_DIR)/unit/unit.log; \
	       echo "l3-seeder-unit: UNIT FAIL, see $(L3_SEEDER_DIR)/unit/unit.log"; exit 1; }
	@echo "l3-seeder-unit: UNIT PASS on seeder_in.mem and the worst vectors"

# The bench must fail on its axes with a seeder whose minimum tree gives equal keys to the later pair. The tie
# vectors reach this, and the schedule does not move.
L3_SEEDER_FAULT = derivative/faults/seeder_tie_later.sed

l3-seeder-unit-fault:
	$(call l3_seeder_bench,$(L3_SEEDER_DIR)/fault,$(L3_SEEDER_FAULT))
	grep -v '^- ' $(L3_SEEDER_DIR)/fault/unit.log | tail -n 1 | grep -q '^UNIT FAIL'
	grep -q '^UNIT ERROR seeder[a-z_]* vector [0-9]*: axes [0-9a-f]*, expected [0-9a-f]*$$' $(L3_SEEDER_DIR)/fault/unit.log
	@echo "l3-seeder-unit-fault: $$(grep -c ': axes [0-9a-f]*, expected' $(L3_SEEDER_DIR)/fault/unit.log) runs fail on" \
	  "their axes with equal keys going to the later pair"

# The bench must fail on the one-axis set alone with a seeder that gives that set the merged cluster's axis whenever
# the sixth merge joins live clusters 0 and 1. No engine port shows this fault, because the first refit round moves
# the one-axis set to the centroid of the whole jet whatever its seed, so only the unit bench can catch it.
L3_SEEDER_ONE_AXIS = derivative/faults/seeder_one_axis_merged.sed

l3-seeder-one-axis-fault:
	$(call l3_seeder_bench,$(L3_SEEDER_DIR)/one_axis,$(L3_SEEDER_ONE_AXIS))
	grep -v '^- ' $(L3_SEEDER_DIR)/one_axis/unit.log | tail -n 1 | grep -q '^UNIT FAIL'
	grep -q '^UNIT ERROR seeder vector [0-9]*: axes [0-9a-f]*, expected [0-9a-f]*$$' $(L3_SEEDER_DIR)/one_axis/unit.log
	! grep '^UNIT ERROR' $(L3_SEEDER_DIR)/one_axis/unit.log | grep -v ': axes [0-9a-f]*, expected [0-9a-f]*$$'
	sed -n 's/^UNIT ERROR .*: axes \([0-9a-f]*\), expected \([0-9a-f]*\)$$/\1 \2/p' $(L3_SEEDER_DIR)/one_axis/unit.log \
	  | awk '{ if (substr($$1, 1, 25) != substr($$2, 1, 25)) bad++ } END { exit bad > 0 }'
	@echo "l3-seeder-one-axis-fault: $$(grep -c ': axes [0-9a-f]*, expected' $(L3_SEEDER_DIR)/one_axis/unit.log) runs" \
	  "fail on the one-axis set alone"

# The search harness counts the start cycle and the done cycle, one more than the unit bench.
L3_SEEDER_CYCLES = 42
L3_SEEDER_EVALUATIONS = 300000
L3_SEEDER_SEARCH = $(L3_SEEDER_DIR)/search

# Copy of the sources in $(1) with the derivative's seeder, and the fault script $(2) applied to it if given
define l3_seeder_copy
	rm -rf $(1)
	mkdir -p $(1)/cases
	cp -r rtl $(1)/
	cp $(L3_SEEDER_RTL) $(1)/rtl/kt_seeder.sv
	$(if $(2),sed -i -f $(2) $(1)/rtl/kt_seeder.sv && ! cmp -s $(L3_SEEDER_RTL) $(1)/rtl/kt_seeder.sv)
endef

# The search checks the fixed count and the model's axes on every jet that it runs, and stops on the first that
# differs.
l3_seeder_search = python3 model/seeder_search.py --rtl $(1)/rtl --evaluations $(L3_SEEDER_EVALUATIONS) \
  --expect-fixed $(L3_SEEDER_CYCLES) --build $(1)/obj --out $(1)/cases > $(1)/search.log 2>&1

# The bench's own jets are measured the same way after the search.
l3-seeder-search:
	$(call l3_seeder_copy,$(L3_SEEDER_SEARCH),)
	$(call l3_seeder_search,$(L3_SEEDER_SEARCH)) \
	  || { tail -n 5 $(L3_SEEDER_SEARCH)/search.log; echo "l3-seeder-search: the search failed"; exit 1; }
	grep '^seeder_search: ' $(L3_SEEDER_SEARCH)/search.log
	grep -qx 'seeder_search: 1 distinct seeder time, the longest $(L3_SEEDER_CYCLES) cycles' $(L3_SEEDER_SEARCH)/search.log
	grep -qx 'seeder_search: all [0-9]* jets take $(L3_SEEDER_CYCLES) cycles, as expected' \
	  $(L3_SEEDER_SEARCH)/search.log
	[ $$(grep -c '^[0-9a-f]\{4\} // worst jet 0$$' $(L3_SEEDER_SEARCH)/cases/seeder_worst.mem) -eq 1 ]
	python3 model/seeder_search.py --rtl $(L3_SEEDER_SEARCH)/rtl --build $(L3_SEEDER_SEARCH)/obj \
	  --expect-fixed $(L3_SEEDER_CYCLES) --measure tests/cases/jets_*.mem > $(L3_SEEDER_SEARCH)/measure.log 2>&1 \
	  || { tail -n 2 $(L3_SEEDER_SEARCH)/measure.log; echo "l3-seeder-search: a bench jet fails"; exit 1; }
	tail -n 1 $(L3_SEEDER_SEARCH)/measure.log
	@echo "l3-seeder-search: every jet takes $(L3_SEEDER_CYCLES) cycles, start and done counted, with the model's axes"

# The search must stop on its first jet, and write nothing, with a seeder that decides its last merge a cycle late.
L3_SEEDER_LATE = derivative/faults/seeder_decide_later.sed

l3-seeder-search-fault:
	$(call l3_seeder_copy,$(L3_SEEDER_DIR)/search_fault,$(L3_SEEDER_LATE))
	! $(call l3_seeder_search,$(L3_SEEDER_DIR)/search_fault)
	grep -q "^seeder_search: evaluation 1: $$(( $(L3_SEEDER_CYCLES) + 1 )) cycles, expected $(L3_SEEDER_CYCLES)," \
	  $(L3_SEEDER_DIR)/search_fault/search.log
	! ls $(L3_SEEDER_DIR)/search_fault/cases | grep -q .
	@echo "l3-seeder-search-fault: the search stops on its first jet, which takes" \
	  "$$(( $(L3_SEEDER_CYCLES) + 1 )) cycles with the last decision a cycle late"
