# Own checks beside sign-off: four-state run, SLVT share and clock tree

CHECKS_DIR := build/checks

.PHONY: four-state four-state-fault slvt-share slvt-share-fault clock-tree clock-tree-fault

# four-state run

# Icarus takes a variable index only in the last dimension of a packed array, and the seeder (with its squarer)
# indexes the first one. Yosys turns that subtree into plain Verilog for this run, and every other module is
# simulated as written. Icarus can't run concurrent assertions either, so it drops them.
FOUR_STATE_SEEDER := $(CHECKS_DIR)/kt_seeder_icarus.v
FOUR_STATE_RTL := $(filter-out rtl/kt_seeder.sv rtl/kt_square.sv,$(RTL))
FOUR_STATE_MODELS := tb/fakeram7_256x34.v tb/models/ICGx2_ASAP7_75t_L.v tb/four_state_tb.sv
FOUR_STATE_FAULT := tests/faults/result_queue_count_reset.sed
FOUR_STATE_FAULT_FILE := rtl/result_queue.sv

$(FOUR_STATE_SEEDER): $(RTL)
	@mkdir -p $(CHECKS_DIR)
	yosys -q -l $(CHECKS_DIR)/kt_seeder_icarus.log \
	  -p "read_slang --top kt_seeder $(RTL); hierarchy -top kt_seeder; proc; flatten; opt_clean; bwmuxmap" \
	  -p "write_verilog -noattr $@"

# $(1) run folder, $(2) RTL files
define four_state_run
	@mkdir -p $(1)
	iverilog -g2012 -gsupported-assertions -s four_state_tb -o $(1)/four_state.vvp \
	  $(2) $(FOUR_STATE_SEEDER) $(FOUR_STATE_MODELS) > $(1)/build.log 2>&1 \
	  || { grep -m 20 -i error $(1)/build.log; exit 1; }
	timeout 1200 vvp -n $(1)/four_state.vvp > $(1)/run.log 2>&1 || true
	@grep -e '^first unknown' -e '^traffic' -e '^FIGURE' -e '^FOUR-STATE' $(1)/run.log || true
endef

four-state: $(FOUR_STATE_SEEDER)
	$(call four_state_run,$(CHECKS_DIR)/four_state,$(FOUR_STATE_RTL))
	@grep -qx 'FOUR-STATE PASS' $(CHECKS_DIR)/four_state/run.log

# The check must fail on a copy of the RTL in which one register of the result queue keeps its power-up value.
FOUR_STATE_FAULT_COPY := $(CHECKS_DIR)/four_state_fault/$(notdir $(FOUR_STATE_FAULT_FILE))

four-state-fault: $(FOUR_STATE_SEEDER)
	@mkdir -p $(dir $(FOUR_STATE_FAULT_COPY))
	sed -f $(FOUR_STATE_FAULT) $(FOUR_STATE_FAULT_FILE) > $(FOUR_STATE_FAULT_COPY)
	! cmp -s $(FOUR_STATE_FAULT_FILE) $(FOUR_STATE_FAULT_COPY)
	$(call four_state_run,$(CHECKS_DIR)/four_state_fault,\
	  $(patsubst $(FOUR_STATE_FAULT_FILE),$(FOUR_STATE_FAULT_COPY),$(FOUR_STATE_RTL)))
	@grep -q '^first unknown' $(CHECKS_DIR)/four_state_fault/run.log
	@grep -qx 'FOUR-STATE FAIL' $(CHECKS_DIR)/four_state_fault/run.log

# SLVT share and clock tree on the final database, or on any other named on the command line

FINAL_DB ?= $(FLOW_DIR)/6_final.odb
VT_DB ?= $(FINAL_DB)
CLOCK_DB ?= $(FINAL_DB)
CLOCK_SPEF ?= $(if $(filter $(FINAL_DB),$(CLOCK_DB)),$(wildcard $(FLOW_DIR)/6_final.spef))
CLOCK_CORNERS ?= SS TT FF
CLOCK_LOGS ?= $(CHECKS_DIR)/clock_tree

slvt-share: $(VT_DB)
	@mkdir -p $(CHECKS_DIR)
	VT_DB=$(VT_DB) $(OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS_DIR)/slvt_share.log

# The check must fail on a copy of the placed database with every other LVT and RVT logic cell made SLVT.
SLVT_FAULT_DB ?= $(FLOW_DIR)/3_place.odb

slvt-share-fault: $(SLVT_FAULT_DB)
	@mkdir -p $(CHECKS_DIR)/faults
	IN_DB=$(SLVT_FAULT_DB) OUT_DB=$(CHECKS_DIR)/faults/slvt_swap.odb $(OPENROAD) tests/faults/slvt_swap.tcl
	! VT_DB=$(CHECKS_DIR)/faults/slvt_swap.odb $(OPENROAD) scripts/vt_share.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/faults/slvt_swap.log
	grep -qx 'SLVT-SHARE FAIL' $(CHECKS_DIR)/faults/slvt_swap.log

# One OpenROAD session a corner. A corner whose session ends without its verdict fails.
clock-tree: $(CLOCK_DB)
	@mkdir -p $(CLOCK_LOGS)
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(CLOCK_LOGS)/$$corner.log; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	    $(OPENROAD) scripts/clock_tree_report.tcl > $$log 2>&1 || failed=1; \
	  sed -n '/^corner /,/^CLOCK-TREE /p' $$log | grep -v '^\[WARNING' || true; \
	  if ! grep -q '^CLOCK-TREE ' $$log; then \
	    grep -m 5 -i error $$log || true; \
	    echo "CLOCK-TREE $$corner FAIL: the corner was not read to the end, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	for corner in $(CLOCK_CORNERS); do \
	  sed -n "s/^FIGURE clock_insertion_mean_ps $$corner /mean insertion at $$corner, late arrival (ps): /p" \
	    $(CLOCK_LOGS)/$$corner.log; \
	done; \
	if [ $$failed -eq 0 ]; then echo "CLOCK-TREE PASS"; else echo "CLOCK-TREE FAIL"; exit 1; fi

# The check must fail on the placed database, which has no tree yet.
clock-tree-fault: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(CHECKS_DIR)/faults
	! $(MAKE) --no-print-directory clock-tree CLOCK_DB=$< CLOCK_SPEF= CLOCK_CORNERS=SS \
	  CLOCK_LOGS=$(CHECKS_DIR)/faults/clock_tree 2>&1 | tee $(CHECKS_DIR)/faults/clock_tree.log
	grep -q '^failures: no clock tree' $(CHECKS_DIR)/faults/clock_tree.log
	grep -qx 'CLOCK-TREE FAIL' $(CHECKS_DIR)/faults/clock_tree.log

# full-adder polarity: synthesis's adder mapping (flow/scripts/synth.tcl) on two carry-save trees, proved equal
# to their RTL; the fault run drops the input inverters of the adders that take inverted inputs
ADDER_CHECK_DIR := $(CHECKS_DIR)/adder_polarity
ADDER_CHECK_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
ADDER_CHECK = CHECK_TOP=adder_tree_top CHECK_RTL="rtl/carry_save_tree.sv tests/cases/adder_tree_top.sv" \
  CHECK_LIBS="$(ADDER_CHECK_LIBS)" FULL_ADDER_POLARITY=flow/scripts/adder_polarity.py \
  yosys -q -c flow/scripts/adder_polarity_check.tcl

.PHONY: adder-polarity adder-polarity-fault
adder-polarity:
	@mkdir -p $(ADDER_CHECK_DIR)
	CHECK_WORK=$(ADDER_CHECK_DIR) FULL_ADDER_MAP=flow/yosys/full_adders.v $(ADDER_CHECK) 2>&1 \
	  | tee $(ADDER_CHECK_DIR)/check.log
	@grep -q 'the mapped netlist equals the RTL' $(ADDER_CHECK_DIR)/check.log

adder-polarity-fault:
	@mkdir -p $(ADDER_CHECK_DIR)/fault
	sed 's/\.A(~A\[i\]), \.B(~B\[i\]), \.CI(~C\[i\])/.A(A[i]), .B(B[i]), .CI(C[i])/' flow/yosys/full_adders.v \
	  > $(ADDER_CHECK_DIR)/fault/full_adders.v
	! cmp -s flow/yosys/full_adders.v $(ADDER_CHECK_DIR)/fault/full_adders.v
	! CHECK_WORK=$(ADDER_CHECK_DIR)/fault FULL_ADDER_MAP=$(ADDER_CHECK_DIR)/fault/full_adders.v $(ADDER_CHECK) \
	  > $(ADDER_CHECK_DIR)/fault/check.log 2>&1
	grep -q 'proof did fail' $(ADDER_CHECK_DIR)/fault/check.log
	@echo "adder-polarity-fault: the adders without their input inverters fail the proof"

# The ECO stage's resize must pass over a size that does not fit and one whose via has no M2 to land under. It needs
# the routed database and its SPEF, so it runs on a build, not in CI.
.PHONY: eco-fault
eco-fault: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef
	@mkdir -p $(CHECKS_DIR)/eco-fault
	for case in moved no_m2; do \
	  FAULT_CASE=$$case FAULT_DB=$(FLOW_DIR)/5_route.odb FAULT_SPEF=$(FLOW_DIR)/5_route.spef \
	    $(OPENROAD) tests/faults/eco_resize.tcl > $(CHECKS_DIR)/eco-fault/$$case.log 2>&1 || true; \
	  grep -q "eco_resize fault $$case: CAUGHT" $(CHECKS_DIR)/eco-fault/$$case.log \
	    || { tail -5 $(CHECKS_DIR)/eco-fault/$$case.log; exit 1; }; \
	  grep "eco_resize fault $$case" $(CHECKS_DIR)/eco-fault/$$case.log; \
	done
