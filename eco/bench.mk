# ECO 1 bench, row bench and model check, run inside the patched copy

ECO_BENCH_RUNS := broadcast broadcast_jet broadcast_reset broadcast_full broadcast_numbers
ECO_FAULTS := broadcast_emptied broadcast_ignored
ECO_FAULT_DIR = $(ECO_DIR)/faults

.PHONY: eco1-bench eco1-row eco1-model-check eco1-bench-faults

eco1-bench: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC) bench

eco1-row: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC) row-reset row-broadcast

eco1-model-check: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SRC) model-check

# The broadcast runs of both benches, in a copy of the copy's RTL and benches with one fault planted (none for the
# copy as it is). A run that fails is expected here, so the bench's own verdict does not stop the target.
$(ECO_FAULT_DIR)/%/runs: $(ECO_DIR)/design.json $(wildcard eco/faults/*.sed)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(addprefix $(ECO_SRC)/,design.json rtl tb tests) $(@D)/
	if [ $* != none ]; then \
	    sed -i -f eco/faults/$*.sed $(@D)/rtl/engine_config.sv; \
	    if cmp -s $(ECO_SRC)/rtl/engine_config.sv $(@D)/rtl/engine_config.sv; then \
	        echo "eco/faults/$*.sed changed nothing"; exit 1; \
	    fi; \
	fi
	$(MAKE) --no-print-directory -C $(@D) -f tb/bench.mk bench BENCH_RUNS="$(ECO_BENCH_RUNS)" || true
	$(MAKE) --no-print-directory -C $(@D) -f tb/row.mk row-broadcast || true
	touch $@

# $(1) fault, $(2) log under the build folder, $(3) message
define eco_fails
	grep -q -e "$(3)" $(ECO_FAULT_DIR)/$(1)/build/$(2).log
	grep -v -e '^- ' -e '^FIGURE ' $(ECO_FAULT_DIR)/$(1)/build/$(2).log | tail -n 1 | grep -qx 'BENCH FAIL'
	@echo "eco1-bench-faults: $(2) fails under $(1)"
endef

# the row bench at every seed: $(1) fault, $(2) message
define eco_row_fails
	@for log in $(ECO_FAULT_DIR)/$(1)/build/row/broadcast_seed*.log; do \
	    grep -q -e "$(2)" $$log && grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1 | grep -qx 'BENCH FAIL' \
	        || { echo "eco1-bench-faults: $$log does not fail as expected"; exit 1; }; \
	done
	@echo "eco1-bench-faults: row/broadcast fails under $(1) at every seed"
endef

EMPTY_RING_WORD := seen 0000000000000000000000000000000000000

eco1-bench-faults: $(ECO_FAULT_DIR)/none/runs $(ECO_FAULTS:%=$(ECO_FAULT_DIR)/%/runs)
	@for log in $(ECO_BENCH_RUNS:%=$(ECO_FAULT_DIR)/none/build/bench/lanes4/%.log) \
	    $(ECO_FAULT_DIR)/none/build/row/broadcast_seed*.log; do \
	    grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
	        || { echo "eco1-bench-faults: $$log fails without a fault"; exit 1; }; \
	done
	@echo "eco1-bench-faults: every broadcast run passes without a fault"

# every beat to address 15 emptied
	$(call eco_fails,broadcast_emptied,bench/lanes4/broadcast,the broadcast round count write in at [0-9]*: .* $(EMPTY_RING_WORD))
	$(call eco_fails,broadcast_emptied,bench/lanes4/broadcast_jet,broadcast round count write in a beat slot in at [0-9]*: .* $(EMPTY_RING_WORD))
	$(call eco_fails,broadcast_emptied,bench/lanes4/broadcast_reset,broadcast enable set while unnumbered in at [0-9]*: .* $(EMPTY_RING_WORD))
	$(call eco_fails,broadcast_emptied,bench/lanes4/broadcast_reset,broadcast enable set in reset in at [0-9]* during reset: .* $(EMPTY_RING_WORD))
	$(call eco_fails,broadcast_emptied,bench/lanes4/broadcast_reset,broadcast enable set in the first cycle after reset in at [0-9]*: .* $(EMPTY_RING_WORD))
	$(call eco_fails,broadcast_emptied,bench/lanes4/broadcast_full,broadcast status request to a full queue in at [0-9]*: .* $(EMPTY_RING_WORD))
	$(call eco_fails,broadcast_emptied,bench/lanes4/broadcast_numbers,broadcast status request at engine 14 in at [0-9]*: .* $(EMPTY_RING_WORD))
	$(call eco_row_fails,broadcast_emptied,broadcast beat out of the row: expected 6f1[0-9a-f]*$(comma) $(EMPTY_RING_WORD))

# broadcast beats ignored
	$(call eco_fails,broadcast_ignored,bench/lanes4/broadcast,header 1 slot behind the broadcast enable clear in at [0-9]*: .* $(EMPTY_RING_WORD))
	$(call eco_fails,broadcast_ignored,bench/lanes4/broadcast_jet,expected engine 5 code 3 data c0f0f$(comma) made by the broadcast invalid setting in a beat slot)
	$(call eco_fails,broadcast_ignored,bench/lanes4/broadcast_reset,header behind broadcast beats once numbered in at [0-9]* refused)
	$(call eco_fails,broadcast_ignored,bench/lanes4/broadcast_full,status words never left$(comma) the first [0-9a-f]*$(comma) made by the broadcast status request to an empty queue)
	$(call eco_fails,broadcast_ignored,bench/lanes4/broadcast_numbers,made by the broadcast status request at engine 0 in at)
	$(call eco_row_fails,broadcast_ignored,reply of engine 0 to the broadcast status request never left the row)

# Mutant survivors of the ECO level's draw that change only a clock gate's enable, planted one at a time as source
# edits (eco/survivors/*.sed) in a copy of the copy, under the project's clock-gate monitor (make gate-monitor),
# which reaches inside the engine and so cannot be part of sign-off's bench. The idle run must pass unplanted and
# fail with survivor 22 (lane 3's test enable stuck at 1), release 1.1's survivor 23 (lane 2's write enable
# inverted in its gate's activity) and the current draw's survivor 23 (lane 0's read-back enable inverted there). Survivor 18 (the divider's hold of 13 cycles for 12) ends before the monitor's windows open, 24
# cycles after a run's last result: its verdict is printed and not judged.
ECO_SURVIVOR_DIR = $(ECO_DIR)/survivors
ECO_SURVIVORS := lane3_test_enable lane2_write_activity lane0_readback_activity divider_hold

.PHONY: eco1-gate-survivors

$(ECO_SURVIVOR_DIR)/%/runs: $(ECO_DIR)/design.json $(wildcard eco/survivors/*.sed)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(addprefix $(ECO_SRC)/,design.json rtl tb tests) $(@D)/
	if [ $* != none ]; then \
	    sed -i -f eco/survivors/$*.sed $(@D)/rtl/minke.sv; \
	    if cmp -s $(ECO_SRC)/rtl/minke.sv $(@D)/rtl/minke.sv; then \
	        echo "eco/survivors/$*.sed changed nothing"; exit 1; \
	    fi; \
	fi
	$(MAKE) --no-print-directory -C $(@D) -f tb/bench.mk gate-monitor BENCH_RUNS=idle || true
	touch $@

# $(1) survivor, $(2) gate that the monitor must name
define eco_gate_fails
	grep -q "clock gate minke_tb\.dut\.$(2)\.u_cell\.u_edge_monitor passed [0-9]* edges" \
	  $(ECO_SURVIVOR_DIR)/$(1)/build/bench/gate_monitor/idle.log
	grep -v -e '^- ' -e '^FIGURE ' $(ECO_SURVIVOR_DIR)/$(1)/build/bench/gate_monitor/idle.log | tail -n 1 \
	  | grep -qx 'BENCH FAIL'
	@echo "eco1-gate-survivors: the gate monitor fails the idle run under $(1)"
endef

eco1-gate-survivors: $(ECO_SURVIVOR_DIR)/none/runs $(ECO_SURVIVORS:%=$(ECO_SURVIVOR_DIR)/%/runs)
	grep -v -e '^- ' -e '^FIGURE ' $(ECO_SURVIVOR_DIR)/none/build/bench/gate_monitor/idle.log | tail -n 1 \
	  | grep -qx 'BENCH PASS'
	@echo "eco1-gate-survivors: the gate monitor passes the idle run unplanted"
	$(call eco_gate_fails,lane3_test_enable,g_lane\[3\]\.u_gate_lane)
	$(call eco_gate_fails,lane2_write_activity,g_lane\[2\]\.u_gate_lane)
	$(call eco_gate_fails,lane0_readback_activity,g_lane\[0\]\.u_gate_lane)
	@echo "eco1-gate-survivors: under divider_hold the idle run ends" \
	  "$$(grep -v -e '^- ' -e '^FIGURE ' $(ECO_SURVIVOR_DIR)/divider_hold/build/bench/gate_monitor/idle.log | tail -n 1)" \
	  "(not judged)"
