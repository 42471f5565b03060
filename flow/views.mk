# Hand-off views and the row of three abutted engines

VIEWS_DB ?= $(FLOW_DIR)/6_final.odb
# ideal on a database without a clock tree, such as 3_place.odb
VIEWS_CLOCK ?= propagated
VIEWS_DIR = build/views
VIEWS_THREADS ?= 1
VIEWS_CORNERS = ss tt ff
ROW_TIMING = build/row/timing
ROW_THREADS ?= 1
STA = sta -no_init -exit
export VIEWS_DIR VIEWS_THREADS VIEWS_CLOCK ROW_THREADS

VIEWS_BASE = $(addprefix $(VIEWS_DIR)/minke.,lef v spef sdc pins)
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/minke_$(corner).lib)
VIEWS_NOTES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/insertion_$(corner).txt $(VIEWS_DIR)/input_slew_$(corner).sdc)
# the layout goes with the views of the final database only
VIEWS_GDS = $(if $(filter $(FLOW_DIR)/6_final.odb,$(VIEWS_DB)),$(VIEWS_DIR)/minke.gds)
ROW_REPORTS = $(foreach corner,$(VIEWS_CORNERS),$(ROW_TIMING)/views_$(corner).tsv $(ROW_TIMING)/flat_$(corner).tsv)

# one session, logged with its run time and peak memory: environment, tool, script, log
define views_session
@mkdir -p $(dir $(4))
$(1) /usr/bin/time -f '$(notdir $(4)): %e s, %M kB peak' $(2) $(3) 2>&1 | tee $(4)
endef

.PHONY: views views-fault row row-fault row-slack-fault
.SECONDARY: $(VIEWS_NOTES)

views: $(VIEWS_BASE) $(VIEWS_LIBS) $(VIEWS_NOTES) $(VIEWS_GDS)
	scripts/check_lef_pins.py $(VIEWS_DIR)/minke.lef minke
	@for corner in $(VIEWS_CORNERS); do \
	  echo "insertion delay at $$corner: $$(cat $(VIEWS_DIR)/insertion_$$corner.txt) ps"; \
	done

# The database's name, size and date stand in for its content, so that another
# VIEWS_DB or a new database remakes the views.
$(VIEWS_DIR)/database: FORCE
	@mkdir -p $(VIEWS_DIR)
	@echo "$(abspath $(VIEWS_DB)) $(VIEWS_CLOCK) $$(stat -c '%s %Y' $(VIEWS_DB))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_BASE) &: $(VIEWS_DIR)/database flow/scripts/views.tcl scripts/pin_order.tcl $(SETTINGS) \
  constraints/func.sdc constraints/clock.sdc constraints/ports.sdc
	$(call views_session,VIEWS_DB=$(VIEWS_DB),$(OPENROAD),flow/scripts/views.tcl,$(VIEWS_DIR)/logs/views.log)

$(VIEWS_DIR)/minke.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# one corner a session
$(VIEWS_DIR)/minke_%.lib $(VIEWS_DIR)/insertion_%.txt $(VIEWS_DIR)/input_slew_%.sdc: $(VIEWS_DIR)/minke.spef flow/scripts/views_model.tcl \
  constraints/views.sdc constraints/clock.sdc
	$(call views_session,VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$*,$(OPENROAD),flow/scripts/views_model.tcl,\
	  $(VIEWS_DIR)/logs/model_$*.log)

# The pin check and the abutment check must both fail on an abstract with one east pin moved.
views-fault: $(VIEWS_DIR)/minke.lef
	@mkdir -p $(VIEWS_DIR)/faults
	tests/faults/moved_lef_pin.py $< $(VIEWS_DIR)/faults/moved_pin.lef 'res_out[7]'
	! scripts/check_lef_pins.py $(VIEWS_DIR)/faults/moved_pin.lef minke | tee $(VIEWS_DIR)/faults/moved_pin.log
	grep -q 'FAIL res_in\[7\] at y .* res_out\[7\] at y' $(VIEWS_DIR)/faults/moved_pin.log
	! ROW_LEF=$(VIEWS_DIR)/faults/moved_pin.lef ROW_DB=$(VIEWS_DIR)/faults/moved_pin_row.odb \
	  $(OPENROAD) row/place_row.tcl 2>&1 | tee $(VIEWS_DIR)/faults/moved_pin_row.log
	grep -q 'FAIL u0/res_out\[7\] .* does not meet u1/res_in\[7\]' $(VIEWS_DIR)/faults/moved_pin_row.log
	@echo "views-fault: the moved pin fails both checks"

row: $(ROW_TIMING)/row.odb $(ROW_REPORTS)
	scripts/compare_arcs.py --hold-view ff --table $(ROW_TIMING)/arcs.tsv $(ROW_REPORTS) | tee $(ROW_TIMING)/compare.log

$(ROW_TIMING)/row.odb: $(VIEWS_DIR)/minke.lef row/place_row.tcl row/minke_row.v
	$(call views_session,ROW_LEF=$< ROW_DB=$@,$(OPENROAD),row/place_row.tcl,$(ROW_TIMING)/logs/place.log)

$(ROW_TIMING)/views_%.tsv: $(VIEWS_DIR)/minke_%.lib $(VIEWS_DIR)/insertion_%.txt $(VIEWS_DIR)/input_slew_%.sdc \
  row/time_row.tcl row/row.sdc row/minke_row.v constraints/clock.sdc
	$(call views_session,ROW_MODE=views ROW_CORNER=$* ROW_LIB=$< ROW_REPORT=$@,$(STA),row/time_row.tcl,\
	  $(ROW_TIMING)/logs/views_$*.log)

$(ROW_TIMING)/row.spef: $(VIEWS_DIR)/minke.spef row/minke_row.v row/stitch_spef.py
	@mkdir -p $(ROW_TIMING)
	row/stitch_spef.py $< row/minke_row.v $@

$(ROW_TIMING)/flat_%.tsv: $(VIEWS_DIR)/minke.v $(ROW_TIMING)/row.spef $(VIEWS_DIR)/insertion_%.txt \
  $(VIEWS_DIR)/input_slew_%.sdc row/time_row.tcl row/row.sdc row/minke_row.v constraints/clock.sdc
	$(call views_session,ROW_MODE=flat ROW_CORNER=$* ROW_REPORT=$@ ROW_SPEF=$(ROW_TIMING)/row.spef,$(STA),row/time_row.tcl,\
	  $(ROW_TIMING)/logs/flat_$*.log)

# The comparison must fail on an SS view with one setup arc shifted by 10 ps.
row-fault: $(VIEWS_DIR)/minke_ss.lib $(ROW_TIMING)/flat_ss.tsv
	@mkdir -p $(ROW_TIMING)/faults
	tests/faults/shifted_arc.py $< $(ROW_TIMING)/faults/minke_ss.lib 'ring_in[20]' 10
	$(call views_session,ROW_MODE=views ROW_CORNER=ss ROW_LIB=$(ROW_TIMING)/faults/minke_ss.lib \
	  ROW_REPORT=$(ROW_TIMING)/faults/views_ss.tsv,$(STA),row/time_row.tcl,$(ROW_TIMING)/faults/views_ss.log)
	! scripts/compare_arcs.py --hold-view ff --table $(ROW_TIMING)/faults/arcs.tsv $(ROW_TIMING)/faults/views_ss.tsv \
	  $(ROW_TIMING)/flat_ss.tsv | tee $(ROW_TIMING)/faults/compare.log
	grep -q '^MISS ss ring_in\[20\] setup rise' $(ROW_TIMING)/faults/compare.log
	grep -q '^ARCS FAIL' $(ROW_TIMING)/faults/compare.log
	@echo "row-fault: the shifted arc is listed as a miss"

# one comparison of the row's slack cases, with exit status and lines required: name, SS set, FF set, status
ROW_SLACK_CASES = tests/cases/row_slack
define row_slack_case
status=0; scripts/compare_arcs.py --hold-view ff --table $(ROW_TIMING)/faults/slack_$(1).tsv \
  $(ROW_SLACK_CASES)/$(2)/views_ss.tsv $(ROW_SLACK_CASES)/$(2)/flat_ss.tsv \
  $(ROW_SLACK_CASES)/$(3)/views_ff.tsv $(ROW_SLACK_CASES)/$(3)/flat_ff.tsv \
  | tee $(ROW_TIMING)/faults/slack_$(1).log || status=$$?; test $$status -eq $(4)
grep -q '^ARCS PASS' $(ROW_TIMING)/faults/slack_$(1).log
endef

# The row judgement must fail on a hold miss at FF at the row's ports and on a setup miss at SS between engines,
# each as large in the views as in flat timing so that every arc agrees, and pass when every figure closes. The
# reports are small ones written for this in tests/cases/row_slack, so no layout is needed.
row-slack-fault:
	@mkdir -p $(ROW_TIMING)/faults
	$(call row_slack_case,good,good,good,0)
	grep -q '^ROW PASS' $(ROW_TIMING)/faults/slack_good.log
	$(call row_slack_case,hold_ports,good,hold_ports,1)
	grep -q "^ROW MISS ff hold WNS at the row's ports, views: -0.30 ps" $(ROW_TIMING)/faults/slack_hold_ports.log
	grep -q "^ROW MISS ff hold WNS at the row's ports, flat: -0.30 ps" $(ROW_TIMING)/faults/slack_hold_ports.log
	grep -q '^ROW FAIL' $(ROW_TIMING)/faults/slack_hold_ports.log
	$(call row_slack_case,setup_between,setup_between,good,1)
	grep -q "^ROW MISS ss setup WNS between engines, views: -1.85 ps" $(ROW_TIMING)/faults/slack_setup_between.log
	grep -q "^ROW MISS ss setup WNS between engines, flat: -2.27 ps" $(ROW_TIMING)/faults/slack_setup_between.log
	grep -q '^ROW FAIL' $(ROW_TIMING)/faults/slack_setup_between.log
	@echo "row-slack-fault: the row fails on each miss with its arcs in agreement, and passes when every figure closes"
