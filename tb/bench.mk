# Bench builds and runs of minke_tb at four and three lanes

BENCH_DIR := build/bench
BENCH_RUNS := workload latency idle passthrough config full broken backtoback reset_traffic reset_idle edge transformed
BENCH_PERIOD_NS := 0.941

# Sources as design.json lists them (rtl/*.sv before it exists), plus the SRAM model and the clock gate model.
# Sign-off brings its own model of kit cells, so the clock gate stays out of design.json.
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
    print(" ".join(d["files"] + b["files"] + ["-I" + i for i in d["inc"] + b["inc"]]))' 2>/dev/null \
    || echo rtl/*.sv tb/minke_tb.sv)
BENCH_SOURCES += $(filter-out $(BENCH_SOURCES),$(wildcard tb/fakeram7_256x34.v)) tb/models/ICGx2_ASAP7_75t_L.v

BENCH_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module minke_tb -Wno-fatal -Wno-lint -Wno-style

# $(1) build folder, $(2) extra Verilator options, $(3) extra sources
define bench_build_and_run
	@mkdir -p $(BENCH_DIR)/$(1)
	@echo "bench: building $(1)"
	@$(BENCH_VERILATOR) $(2) --Mdir $(BENCH_DIR)/$(1)/obj -o Vminke_tb $(BENCH_SOURCES) $(3) \
	    > $(BENCH_DIR)/$(1)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_DIR)/$(1)/build.log; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$(1)/$$run.log; \
	    $(BENCH_DIR)/$(1)/obj/Vminke_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	    seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	    figures=$$(sed -n 's/^FIGURE //p' $$log | tr '\n' ' '); \
	    printf '%-14s %-11s %6s s  %s\n' $$run "$$verdict" "$$seconds" "$$figures"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "bench $(1): $$failed runs failed, logs in $(BENCH_DIR)/$(1)"; exit 1; }
endef

.PHONY: bench bench-lanes3 gate-monitor gate-monitor-fault

bench:
	$(call bench_build_and_run,lanes4,)

bench-lanes3:
	$(call bench_build_and_run,lanes3,+define+MINKE_LANES=3)

# The clock-gate monitor (tb/gate_monitor.sv) on every run: no gated edge while no unit has work.
gate-monitor:
	$(call bench_build_and_run,gate_monitor,,tb/gate_monitor.sv)

# It must fail the idle run with the gates' test enable held at 1.
gate-monitor-fault: gate-monitor
	@mkdir -p $(BENCH_DIR)/faults
	$(BENCH_DIR)/gate_monitor/obj/Vminke_tb +test=idle +scan_en_high +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/faults/gate_monitor.log 2>&1 || true
	grep -q "clock gate .* passed [0-9]* edges while the ring carried only another engine's jets" \
	  $(BENCH_DIR)/faults/gate_monitor.log
	grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/faults/gate_monitor.log | tail -n 1 | grep -qx 'BENCH FAIL'
	@echo "gate-monitor-fault: the idle run fails with the test enable held at 1"
