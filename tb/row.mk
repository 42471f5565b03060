# Row-wide reset runs of row_tb on four abutted engines

ROW_DIR := build/row
ROW_RESET14_SEEDS := 1 2 3 4
ROW_RESET3_SEEDS := 1 2 3 4 5 6 7 8

ROW_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
    || echo rtl/*.sv)
ROW_SOURCES += $(filter-out $(ROW_SOURCES),tb/fakeram7_256x34.v) tb/models/ICGx2_ASAP7_75t_L.v tb/row_tb.sv

# Every register and memory starts from a random value, chosen at run time by +verilator+seed.
ROW_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module row_tb --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style
ROW_RUN := +verilator+rand+reset+2 +period_ns=0.941

.PHONY: row-reset

$(ROW_DIR)/obj/Vrow_tb: $(ROW_SOURCES)
	@mkdir -p $(ROW_DIR)
	@echo "row: building"
	@$(ROW_VERILATOR) --Mdir $(ROW_DIR)/obj -o Vrow_tb $(ROW_SOURCES) > $(ROW_DIR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(ROW_DIR)/build.log; exit 1; }

# reset14 must pass at every seed. reset3 must show stale words at one seed at least, which shows that the
# reset14 check can see them.
row-reset: $(ROW_DIR)/obj/Vrow_tb
	@failed=0; \
	for seed in $(ROW_RESET14_SEEDS); do \
	    log=$(ROW_DIR)/reset14_seed$$seed.log; \
	    $(ROW_DIR)/obj/Vrow_tb +test=reset14 +verilator+seed+$$seed $(ROW_RUN) > $$log 2>&1 || true; \
	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1 || true); \
	    seconds=$$(sed -n 's/^- Verilator: .*walltime \([0-9.]*\) s.*/\1/p' $$log); \
	    stale=$$(sed -n 's/^FIGURE stale_words //p' $$log); \
	    printf 'reset14 seed %-2s %-11s %6s s  stale_words %s\n' $$seed "$$verdict" "$$seconds" "$$stale"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	seen=0; \
	for seed in $(ROW_RESET3_SEEDS); do \
	    log=$(ROW_DIR)/reset3_seed$$seed.log; \
	    $(ROW_DIR)/obj/Vrow_tb +test=reset3 +verilator+seed+$$seed $(ROW_RUN) > $$log 2>&1 || true; \
	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1 || true); \
	    seconds=$$(sed -n 's/^- Verilator: .*walltime \([0-9.]*\) s.*/\1/p' $$log); \
	    stale=$$(sed -n 's/^FIGURE stale_words //p' $$log); \
	    printf 'reset3  seed %-2s %-11s %6s s  stale_words %s\n' $$seed "$$verdict" "$$seconds" "$$stale"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	    if [ -n "$$stale" ] && [ "$$stale" -gt 0 ]; then seen=$$((seen + 1)); fi; \
	done; \
	[ $$seen -gt 0 ] || { echo "row-reset: reset3 showed no stale word at any seed"; failed=$$((failed + 1)); }; \
	[ $$failed -eq 0 ] || { echo "row-reset: $$failed failures, logs in $(ROW_DIR)"; exit 1; }
