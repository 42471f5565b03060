# Seeder unit bench on its vector sets and on planted faults

SEEDER_UNIT_DIR := build/seeder-unit
SEEDER_UNIT_SETS := seeder seeder_worst seeder_hard
SEEDER_UNIT_GENERATED := seeder_worst seeder_hard
SEEDER_UNIT_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module kt_seeder_tb \
    -Wno-fatal -Wno-lint -Wno-style

# $(1) folder holding kt_seeder.sv and its submodules, $(2) build folder
define seeder_unit_build
	@mkdir -p $(2)
	@echo "seeder-unit: building from $(1)"
	@$(SEEDER_UNIT_VERILATOR) -y $(1) $(1)/kt_seeder.sv tb/unit/kt_seeder_tb.sv --Mdir $(2) -o Vkt_seeder_tb \
	    > $(2)/build.log 2>&1 || { grep -m 20 '%Error' $(2)/build.log; exit 1; }
endef

.PHONY: seeder-unit seeder-unit-fault seeder-schedule-fault

$(SEEDER_UNIT_DIR)/obj/Vkt_seeder_tb: $(wildcard rtl/*.sv) tb/unit/kt_seeder_tb.sv
	$(call seeder_unit_build,rtl,$(@D))

# The generated sets must be what model/seeder_vectors.py makes now, from the current jets_worst.mem and its own
# seed. Every set must pass with all its vectors checked.
seeder-unit: $(SEEDER_UNIT_DIR)/obj/Vkt_seeder_tb
	@rm -rf $(SEEDER_UNIT_DIR)/cases
	@for set in $(SEEDER_UNIT_GENERATED:seeder_%=%); do \
	    python3 model/seeder_vectors.py --set $$set --out $(SEEDER_UNIT_DIR)/cases > /dev/null || exit 1; \
	    for file in seeder_$${set}_in.mem seeder_$${set}_out.mem; do \
	        cmp $(SEEDER_UNIT_DIR)/cases/$$file tests/cases/$$file \
	            || { echo "seeder-unit: tests/cases/$$file is stale, rerun model/seeder_vectors.py"; exit 1; }; \
	    done; \
	done
	@failed=0; \
	for set in $(SEEDER_UNIT_SETS); do \
	    log=$(SEEDER_UNIT_DIR)/$$set.log; \
	    vectors=$$(( $$(grep -c '^[0-9a-f]' tests/cases/$${set}_in.mem) - 1 )); \
	    timeout 300 $< +set=$$set > $$log 2>&1 || true; \
	    verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	    sed -n 's/^UNIT checked/seeder-unit:/p' $$log; \
	    grep -q "^UNIT checked [0-9]* runs of $$vectors vectors of $$set," $$log && [ "$$verdict" = "UNIT PASS" ] \
	        || { grep -m 10 '^UNIT ERROR' $$log; echo "seeder-unit: $$set failed, see $$log"; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ]
	@echo "seeder-unit: UNIT PASS on $(SEEDER_UNIT_SETS)"

# $(1) fault name, $(2) sed script planted in a copy of rtl/
define seeder_unit_fault
	rm -rf $(SEEDER_UNIT_DIR)/$(1)
	mkdir -p $(SEEDER_UNIT_DIR)/$(1)
	cp -r rtl $(SEEDER_UNIT_DIR)/$(1)/
	sed -i -f $(2) $(SEEDER_UNIT_DIR)/$(1)/rtl/kt_seeder.sv
	! cmp -s rtl/kt_seeder.sv $(SEEDER_UNIT_DIR)/$(1)/rtl/kt_seeder.sv
	$(call seeder_unit_build,$(SEEDER_UNIT_DIR)/$(1)/rtl,$(SEEDER_UNIT_DIR)/$(1)/obj)
endef

# The hard set must fail on its axes, and on nothing else, when equal keys go to the later proposal.
SEEDER_TIE_LOG = $(SEEDER_UNIT_DIR)/tie_later/unit.log

seeder-unit-fault:
	$(call seeder_unit_fault,tie_later,tests/cases/seeder_key_tie_later.sed)
	timeout 300 $(SEEDER_UNIT_DIR)/tie_later/obj/Vkt_seeder_tb +set=seeder_hard > $(SEEDER_TIE_LOG) 2>&1 || true
	grep -v '^- ' $(SEEDER_TIE_LOG) | tail -n 1 | grep -q '^UNIT FAIL'
	grep -q '^UNIT ERROR seeder_hard vector [0-9]*: axes [0-9a-f]*, expected [0-9a-f]*$$' $(SEEDER_TIE_LOG)
	! grep '^UNIT ERROR' $(SEEDER_TIE_LOG) | grep -v ': axes [0-9a-f]*, expected [0-9a-f]*$$'
	@echo "seeder-unit-fault: $$(grep -c ': axes [0-9a-f]*, expected' $(SEEDER_TIE_LOG)) runs of the hard set fail" \
	  "on their axes with equal keys going to the later proposal"

# The worst set must fail on the done cycle of every run, with the right axes, when the fill ends a cycle late.
SEEDER_LATE_LOG = $(SEEDER_UNIT_DIR)/fill_late/unit.log

seeder-schedule-fault:
	$(call seeder_unit_fault,fill_late,tests/cases/seeder_fill_late.sed)
	timeout 300 $(SEEDER_UNIT_DIR)/fill_late/obj/Vkt_seeder_tb +set=seeder_worst > $(SEEDER_LATE_LOG) 2>&1 || true
	grep -v '^- ' $(SEEDER_LATE_LOG) | tail -n 1 | grep -q '^UNIT FAIL'
	[ $$(grep -c '^UNIT ERROR seeder_worst vector [0-9]*: done [0-9]* cycles after start, the schedule is [0-9]*$$' \
	    $(SEEDER_LATE_LOG)) -eq $$(sed -n 's/^UNIT checked \([0-9]*\) runs .*/\1/p' $(SEEDER_LATE_LOG)) ]
	! grep -q ': axes [0-9a-f]*, expected' $(SEEDER_LATE_LOG)
	@echo "seeder-schedule-fault: every run fails on its done cycle," \
	  "$$(sed -n 's/^UNIT ERROR seeder_worst vector 0: \(done .*\)/\1/p' $(SEEDER_LATE_LOG) | head -n 1)"
