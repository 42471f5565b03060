# Gate-level runs on a netlist: scan shift through every chain, and idle power against full load

GATE_DIR := build/gate
NETLIST ?= $(FLOW_DIR)/6_final.v
GATE_NAME = $(basename $(notdir $(NETLIST)))
GATE_BUILD = $(GATE_DIR)/$(GATE_NAME)
GATE_JOBS ?= 4

# The database that NETLIST was written from gives the scan chains and, with SPEF, the power. An empty SPEF
# gives placement parasitics instead, for a database that is not routed yet.
GATE_DB ?= $(FLOW_DIR)/$(GATE_NAME).odb
SPEF ?= $(FLOW_DIR)/6_final.spef
POWER_WINDOW_CYCLES ?= 2000
POWER_LIMIT ?= 0.15
POWER_MIN_ANNOTATED ?= 0.95

KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_CELLS := $(GATE_DIR)/cells/asap7_cells.v
GATE_MODELS := tb/models/ICGx2_ASAP7_75t_L.v tb/fakeram7_256x34.v
GATE_VERILATOR := verilator --binary --timing -j $(GATE_JOBS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP
GATE_SEED := +verilator+rand+reset+2 +verilator+seed+7

# The bench's main process becomes one C++ function of about 200,000 lines, which takes 40 minutes to compile
# at Verilator's default -Os and under two at -O1.
GATE_OPT ?= -O1

.PHONY: gate-netlist scan-shift scan-shift-fault idle-power idle-power-fault

# The flow's databases, netlist and SPEF are read here but never made, because naming one as a prerequisite
# lets make run the flow's own stages in its folder. A stamp of each file's size and date stands in for it
# instead, and is rewritten only when they change.
.PHONY: GATE_FORCE
GATE_FORCE:

define gate_stamp
@mkdir -p $(@D)
@[ -f $(1) ] || { echo "$(1) does not exist"; exit 1; }
@stat -c '%n %s %Y' $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

GATE_INPUTS = $(GATE_BUILD)/inputs
$(GATE_INPUTS)/netlist: GATE_FORCE $(filter $(GATE_DIR)/%,$(NETLIST))
	$(call gate_stamp,$(NETLIST))

$(GATE_INPUTS)/db: GATE_FORCE
	$(call gate_stamp,$(GATE_DB))

$(GATE_INPUTS)/spef: GATE_FORCE
	$(if $(SPEF),$(call gate_stamp,$(SPEF)),@mkdir -p $(@D); echo "placement parasitics" > $@)

# netlists of the flow's databases, for runs before 6_final.v exists
.PRECIOUS: $(GATE_DIR)/netlists/%.v $(GATE_DIR)/netlists/%.stamp
$(GATE_DIR)/netlists/%.stamp: GATE_FORCE
	$(call gate_stamp,$(FLOW_DIR)/$*.odb)

$(GATE_DIR)/netlists/%.v: $(GATE_DIR)/netlists/%.stamp
	printf 'read_db %s\nwrite_verilog %s\n' $(FLOW_DIR)/$*.odb $@.tmp > $(@D)/write_$*.tcl
	$(OPENROAD) $(@D)/write_$*.tcl > $(@D)/write_$*.log 2>&1
	mv $@.tmp $@

gate-netlist: $(GATE_INPUTS)/netlist

# The kit models exist for RVT only, so each is copied under the L, R and SL names. Verilator evaluates the
# kit's sequential primitives with blocking updates, so data would run through a whole chain of flip-flops in one
# edge. The flip-flops therefore come from the kit's own replacement models (dff.v) and the scan flip-flop
# models below, and the clock gate from tb/models.
$(GATE_CELLS): $(wildcard $(KIT_MODELS)/*.v)
	@mkdir -p $(@D)
	for vt in L R SL; do \
	  for file in $(filter-out %SEQ_RVT_TT_220101.v,$(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)) \
	      $(KIT_MODELS)/dff.v $(KIT_MODELS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; \
	  done; \
	  for drive in 1 2 3 4; do \
	    printf 'module SDFHx%s_ASAP7_75t_%s (QN, D, SE, SI, CLK);\n' $$drive $$vt; \
	    printf '  output reg QN;\n  input D, SE, SI, CLK;\n'; \
	    printf '  always @(posedge CLK)\n    QN <= ~(SE ? SI : D);\nendmodule\n'; \
	  done; \
	done > $@.tmp
	mv $@.tmp $@

# scan shift

$(GATE_BUILD)/chains.txt: $(GATE_INPUTS)/db scripts/scan_chains.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(GATE_DB) SCAN_TABLE=$@.tmp $(OPENROAD) scripts/scan_chains.tcl 2>&1 | tee $(GATE_BUILD)/chains.log
	mv $@.tmp $@

$(GATE_BUILD)/scan/Vscan_shift_tb: $(GATE_INPUTS)/netlist $(GATE_CELLS) tb/scan_shift_tb.sv $(GATE_MODELS)
	@mkdir -p $(@D)
	@echo "scan-shift: building $(NETLIST)"
	/usr/bin/time -f 'scan-shift build: %e s, %M kB peak' $(GATE_VERILATOR) -MAKEFLAGS OPT_FAST=$(GATE_OPT) \
	  --top-module scan_shift_tb \
	  --Mdir $(@D)/obj -o ../Vscan_shift_tb tb/scan_shift_tb.sv $(NETLIST) $(GATE_CELLS) $(GATE_MODELS) \
	  > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }
	tail -n 1 $(@D)/build.log

scan-shift: $(GATE_BUILD)/scan/Vscan_shift_tb $(GATE_BUILD)/chains.txt
	/usr/bin/time -f 'scan-shift run: %e s' $< $(GATE_SEED) +chains=$(GATE_BUILD)/chains.txt \
	  2>&1 | tee $(GATE_BUILD)/scan/shift.log
	grep -q '^SCAN-SHIFT PASS$$' $(GATE_BUILD)/scan/shift.log

# One SI pin of the netlist tied low, which must break its chain in the simulation while the table still
# comes from the intact database.
GATE_FAULT := $(GATE_DIR)/faults/scan_si_cut
scan-shift-fault: $(GATE_INPUTS)/netlist $(GATE_INPUTS)/db
	@mkdir -p $(dir $(GATE_FAULT))
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(NETLIST) > $(GATE_FAULT).v
	! diff -q $(NETLIST) $(GATE_FAULT).v > /dev/null
	! $(MAKE) --no-print-directory scan-shift NETLIST=$(GATE_FAULT).v GATE_DB=$(GATE_DB)
	grep -q '^SCAN-SHIFT FAIL$$' $(GATE_DIR)/scan_si_cut/scan/shift.log
	grep '^ERROR chain' $(GATE_DIR)/scan_si_cut/scan/shift.log

# idle power

# The RTL bench gives the steady windows: from the eighth result to the ninth last in the workload, and the span
# of foreign traffic in the idle run. The netlist must print the same figures, so its windows are the same.
GATE_RTL := $(GATE_DIR)/rtl
$(GATE_RTL)/Vminke_tb: $(filter-out -I%,$(BENCH_SOURCES))
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) -MAKEFLAGS OPT_FAST=$(GATE_OPT) --Mdir $(@D)/obj -o ../Vminke_tb $(BENCH_SOURCES) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

$(GATE_RTL)/%.log: $(GATE_RTL)/Vminke_tb $(wildcard tests/cases/*)
	$< +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@.tmp
	grep -q '^BENCH PASS$$' $@.tmp
	mv $@.tmp $@

# Every cell is traced with its pins, because read_vcd annotates pins by instance and pin name and finds no
# activity on a bare net.
$(GATE_BUILD)/power/Vpower_tb: $(GATE_INPUTS)/netlist $(GATE_CELLS) tb/power_tb.sv tb/minke_tb.sv $(GATE_MODELS)
	@mkdir -p $(@D)
	@echo "idle-power: building $(NETLIST)"
	/usr/bin/time -f 'idle-power build: %e s, %M kB peak' $(GATE_VERILATOR) -MAKEFLAGS OPT_FAST=$(GATE_OPT) \
	  --trace --trace-underscore \
	  --top-module power_tb --Mdir $(@D)/obj -o ../Vpower_tb tb/power_tb.sv tb/minke_tb.sv \
	  $(NETLIST) $(GATE_CELLS) $(GATE_MODELS) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }
	tail -n 1 $(@D)/build.log

# The dump starts at the window and runs to the end of the bench, because Verilator ignores $$dumpoff, so it is
# cut at the window's end (Verilator writes ps).
power_figure_workload := steady
power_figure_idle := idle

$(GATE_BUILD)/power/%.vcd: $(GATE_BUILD)/power/Vpower_tb $(GATE_RTL)/%.log
	from=$$(sed -n 's/^FIGURE $(power_figure_$*)_start_ns //p' $(GATE_RTL)/$*.log); \
	to=$$(sed -n 's/^FIGURE $(power_figure_$*)_end_ns //p' $(GATE_RTL)/$*.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "idle-power: no window in $(GATE_RTL)/$*.log"; exit 1; }; \
	awk -v from=$$from -v to=$$to -v cycles=$(POWER_WINDOW_CYCLES) -v period=$(BENCH_PERIOD_NS) \
	  'BEGIN { end = from + cycles * period; if (to < end) end = to; printf "%d %d\n", from, end }' > $(@D)/$*.window
	echo "idle-power: $* window $$(cat $(@D)/$*.window) ns"
	/usr/bin/time -f 'idle-power $* run: %e s' $< $(GATE_SEED) +test=$* +period_ns=$(BENCH_PERIOD_NS) \
	  +activity=$@.full +activity_from_ns=$$(cut -d ' ' -f 1 $(@D)/$*.window) > $(@D)/$*.log 2>&1
	grep -q '^BENCH PASS$$' $(@D)/$*.log
	diff <(grep '^FIGURE' $(GATE_RTL)/$*.log) <(grep '^FIGURE' $(@D)/$*.log)
	awk -v end=$$(( $$(cut -d ' ' -f 2 $(@D)/$*.window) * 1000 )) ' \
	  /^\$$timescale/ && $$2 != "1ps" { print "unexpected timescale " $$2 > "/dev/stderr"; exit 1 } \
	  /^#[0-9]/ && substr($$0, 2) + 0 >= end { print "#" end; cut = 1; exit } \
	  { print } \
	  END { if (!cut) { print "the dump ends before the window" > "/dev/stderr"; exit 1 } }' $@.full > $@.tmp
	rm $@.full
	mv $@.tmp $@

POWER_INPUTS = POWER_DB=$(GATE_DB) POWER_SPEF=$(SPEF)

idle-power: $(GATE_BUILD)/power/workload.vcd $(GATE_BUILD)/power/idle.vcd $(GATE_INPUTS)/db $(GATE_INPUTS)/spef
	$(POWER_INPUTS) WORKLOAD_VCD=$(GATE_BUILD)/power/workload.vcd IDLE_VCD=$(GATE_BUILD)/power/idle.vcd \
	  POWER_LIMIT=$(POWER_LIMIT) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	  /usr/bin/time -f 'idle-power analysis: %e s, %M kB peak' $(OPENROAD) scripts/idle_power.tcl \
	  2>&1 | tee $(GATE_BUILD)/power/idle_power.log
	grep -q '^IDLE-POWER PASS' $(GATE_BUILD)/power/idle_power.log

# The workload's activity given as the idle run's must fail the limit.
idle-power-fault: $(GATE_BUILD)/power/workload.vcd $(GATE_INPUTS)/db $(GATE_INPUTS)/spef
	! $(POWER_INPUTS) WORKLOAD_VCD=$< IDLE_VCD=$< POWER_LIMIT=$(POWER_LIMIT) \
	  POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) $(OPENROAD) scripts/idle_power.tcl \
	  2>&1 | tee $(GATE_BUILD)/power/idle_power_fault.log
	grep -q '^IDLE-POWER FAIL' $(GATE_BUILD)/power/idle_power_fault.log
