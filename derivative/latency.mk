# Seeder time and latency: a search of the seeder's RTL against its fixed schedule and the model, and the latency
# run with the released seeder's slowest jets on the ECO level's copy of the sources at four and three lanes.
# Everything is built under $(WORST_DIR), outside sign-off and CI.

WORST_DIR = build/worst
WORST_SRC = $(WORST_DIR)/src
WORST_LANES = 4 3
LATENCY_LIMIT = 200

.PHONY: seeder-search seeder-search-fault worst-latency worst-latency-fault

# Every jet that the search runs must take the seeder's fixed 40 cycles, start and done cycles counted, and give the
# model's axes. The search stops on the first jet that does not and writes no case file. tests/cases/jets_worst.mem
# keeps the slowest jets of the earlier seeder, whose time depended on the data.
SEEDER_CYCLES = 40
SEARCH_DIR = $(WORST_DIR)/search

seeder-search:
	@mkdir -p $(SEARCH_DIR)
	python3 model/seeder_search.py --expect-fixed $(SEEDER_CYCLES) --build $(SEARCH_DIR)/obj \
	  > $(SEARCH_DIR)/search.log 2>&1 \
	  || { tail -n 5 $(SEARCH_DIR)/search.log; echo "seeder-search: the search failed"; exit 1; }
	grep '^seeder_search: ' $(SEARCH_DIR)/search.log
	grep -qx 'seeder_search: 1 distinct seeder time, the longest $(SEEDER_CYCLES) cycles' $(SEARCH_DIR)/search.log
	grep -qx 'seeder_search: all [0-9]* jets take $(SEEDER_CYCLES) cycles, as expected' $(SEARCH_DIR)/search.log
	python3 model/seeder_search.py --build $(SEARCH_DIR)/obj --expect-fixed $(SEEDER_CYCLES) \
	  --measure tests/cases/jets_*.mem > $(SEARCH_DIR)/measure.log 2>&1 \
	  || { tail -n 2 $(SEARCH_DIR)/measure.log; echo "seeder-search: a bench jet fails"; exit 1; }
	tail -n 1 $(SEARCH_DIR)/measure.log
	@echo "seeder-search: every jet takes $(SEEDER_CYCLES) cycles, start and done counted, with the model's axes"

# The search must stop on the first jet that it runs, and write nothing, when the RTL's axes differ from the
# model's (a seeder that reverses its axes) and when its time differs from the schedule (a seeder whose fill ends
# a cycle late).
SEARCH_FAULT = $(WORST_DIR)/faults/seeder

# $(1) fault name, $(2) sed script
define search_fault
	rm -rf $(SEARCH_FAULT)/$(1)
	mkdir -p $(SEARCH_FAULT)/$(1)/cases
	cp -r rtl $(SEARCH_FAULT)/$(1)/
	sed -i -f $(2) $(SEARCH_FAULT)/$(1)/rtl/kt_seeder.sv
	! cmp -s rtl/kt_seeder.sv $(SEARCH_FAULT)/$(1)/rtl/kt_seeder.sv
	! python3 model/seeder_search.py --rtl $(SEARCH_FAULT)/$(1)/rtl --evaluations 20000 \
	  --expect-fixed $(SEEDER_CYCLES) --build $(SEARCH_FAULT)/$(1)/obj --out $(SEARCH_FAULT)/$(1)/cases \
	  > $(SEARCH_FAULT)/$(1)/search.log 2>&1
	! ls $(SEARCH_FAULT)/$(1)/cases | grep -q .
endef

seeder-search-fault:
	$(call search_fault,axes_reversed,derivative/faults/seeder_axes_reversed.sed)
	grep -q "^seeder_search: evaluation 1: RTL axes [0-9a-f]*, model [0-9a-f]*, leading eight (" \
	  $(SEARCH_FAULT)/axes_reversed/search.log
	$(call search_fault,fill_late,tests/cases/seeder_fill_late.sed)
	grep -q "^seeder_search: evaluation 1: $$(( $(SEEDER_CYCLES) + 1 )) cycles, expected $(SEEDER_CYCLES)," \
	  $(SEARCH_FAULT)/fill_late/search.log
	@echo "seeder-search-fault: the search stops on its first jet and writes nothing when the RTL's axes differ" \
	  "from the model's and when its time is $$(( $(SEEDER_CYCLES) + 1 )) cycles"

# the ECO level's copy of the sources with the latency run's patch
$(WORST_SRC)/tb/minke_tb.sv: $(ECO_DIR)/design.json derivative/latency.patch
	rm -rf $(WORST_SRC)
	mkdir -p $(WORST_SRC)
	cp -r $(addprefix $(ECO_SRC)/,design.json rtl tb) $(WORST_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(WORST_SRC) < derivative/latency.patch

# bench at each lane count; make -j 2 builds both at once
$(WORST_DIR)/lanes%/obj/Vminke_tb: $(WORST_SRC)/tb/minke_tb.sv
	@mkdir -p $(WORST_DIR)/lanes$*
	cd $(WORST_SRC) && $(BENCH_VERILATOR) +define+MINKE_LANES=$* --Mdir $(CURDIR)/$(@D) -o Vminke_tb \
	  $$(python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
	      print(" ".join(d["files"] + b["files"] + ["-I" + i for i in d["inc"] + b["inc"]]))') \
	  tb/fakeram7_256x34.v tb/models/ICGx2_ASAP7_75t_L.v > $(CURDIR)/$(WORST_DIR)/lanes$*/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(WORST_DIR)/lanes$*/build.log; exit 1; }

# The latency run with +record_latency at each lane count from the project's root, whose cases hold the worst jets.
# The bench fails a jet over the limit, so the run may end BENCH FAIL, but only on the limit: any other error, a
# missing latency or a run that did not finish stops the target. The table comes first, then the verdict.
$(WORST_DIR)/lanes%/latency.log: $(WORST_DIR)/lanes%/obj/Vminke_tb $(wildcard tests/cases/*)
	$< +test=latency +record_latency +period_ns=$(BENCH_PERIOD_NS) > $@.tmp 2>&1 || true
	grep -v -e '^- ' -e '^FIGURE ' $@.tmp | tail -n 1 | grep -qx 'BENCH PASS\|BENCH FAIL' \
	  || { echo "worst-latency: the run at $* lanes did not finish, see $@.tmp"; exit 1; }
	! grep '^ERROR' $@.tmp | grep -v 'over the limit of $(LATENCY_LIMIT)$$' \
	  || { echo "worst-latency: the run at $* lanes failed on more than the limit, see $@.tmp"; exit 1; }
	[ $$(grep -c '^worst jet [0-9]*: latency' $@.tmp) -ge 3 ] \
	  && [ $$(grep -c '^RECORD ' $@.tmp) -eq $$((8 + $$(grep -c '^worst jet [0-9]*: latency' $@.tmp))) ] \
	  || { echo "worst-latency: $@.tmp does not hold a latency for every jet"; exit 1; }
	mv $@.tmp $@

worst-latency: $(WORST_LANES:%=$(WORST_DIR)/lanes%/latency.log)
	@sed -n 's/^RECORD [0-9a-f]* \/\/ //p' $(WORST_DIR)/lanes4/latency.log > $(WORST_DIR)/jets.txt
	@over=0; \
	printf '%-16s %14s %8s %8s %6s\n' jet "seeder cycles" "4 lanes" "3 lanes" limit; \
	while read -r jet; do \
	    seeder=$$(sed -n "s/^$$jet: latency [0-9]* cycles, seeder \([0-9]*\) cycles$$/\1/p" \
	        $(WORST_DIR)/lanes4/latency.log); \
	    line=$$(printf '%-16s %14s' "$$jet" "$${seeder:--}"); \
	    for lanes in $(WORST_LANES); do \
	        hex=$$(sed -n "s/^RECORD \([0-9a-f]*\) \/\/ $$jet$$/\1/p" $(WORST_DIR)/lanes$$lanes/latency.log); \
	        latency=$$((16#$$hex)); \
	        [ $$latency -le $(LATENCY_LIMIT) ] || over=$$((over + 1)); \
	        line="$$line $$(printf '%8d' $$latency)"; \
	    done; \
	    printf '%s %6d\n' "$$line" $(LATENCY_LIMIT); \
	done < $(WORST_DIR)/jets.txt; \
	[ $$over -eq 0 ] || { echo "worst-latency: $$over latencies over $(LATENCY_LIMIT) cycles"; exit 1; }

# The patched run at three lanes must fail on a record with the first worst jet's latency one cycle longer, and
# must not report a record error with the record as it is.
LATENCY_FAULT = $(WORST_DIR)/faults/latency

worst-latency-fault: $(WORST_DIR)/lanes3/latency.log $(WORST_DIR)/lanes3/obj/Vminke_tb
	@mkdir -p $(LATENCY_FAULT)
	sed -n 's/^RECORD //p' $< > $(LATENCY_FAULT)/record.mem
	python3 -c 'import sys; p = sys.argv[1]; lines = open(p).read().split("\n"); \
	    i = [k for k, l in enumerate(lines) if l.endswith("// worst jet 0")][0]; v, c = lines[i].split(" ", 1); \
	    lines[i] = "%04x %s" % (int(v, 16) + 1, c); open(p, "w").write("\n".join(lines))' \
	    $(LATENCY_FAULT)/record.mem > /dev/null
	sed -n 's/^RECORD //p' $< > $(LATENCY_FAULT)/record_as_is.mem
	$(WORST_DIR)/lanes3/obj/Vminke_tb +test=latency +latency_record=$(LATENCY_FAULT)/record_as_is.mem \
	    +period_ns=$(BENCH_PERIOD_NS) > $(LATENCY_FAULT)/as_is.log 2>&1 || true
	! grep -q "isolated .*: latency [0-9]* cycles, recorded [0-9]*" $(LATENCY_FAULT)/as_is.log
	$(WORST_DIR)/lanes3/obj/Vminke_tb +test=latency +latency_record=$(LATENCY_FAULT)/record.mem \
	    +period_ns=$(BENCH_PERIOD_NS) > $(LATENCY_FAULT)/latency.log 2>&1 || true
	grep -q "isolated worst jet 0: latency [0-9]* cycles, recorded [0-9]*" $(LATENCY_FAULT)/latency.log
	grep -v -e '^- ' -e '^FIGURE ' $(LATENCY_FAULT)/latency.log | tail -n 1 | grep -qx 'BENCH FAIL'
	@echo "worst-latency-fault: the latency run fails on a record one cycle off for worst jet 0"
