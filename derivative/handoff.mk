# Hand-off views, row of three and own checks of minke_l3, each run in the copy on the copy's build folder

# The copy's flow files are read here but never made. Without -o, a stage stamp newer than its database would
# send make back through the derivative's flow.
L3_FLOW_FILES = 3_place.odb 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds
L3_MAKE = $(MAKE) --no-print-directory -C $(L3_SRC) $(addprefix -o build/flow/,$(L3_FLOW_FILES))

.PHONY: l3-views l3-views-fault l3-row l3-row-fault l3-own-checks l3-own-checks-fault l3-row-reset

# Views of build/flow/6_final.odb, or of VIEWS_DB named from the copy's folder (VIEWS_CLOCK=ideal before the
# clock tree). The fault and row targets must get the same VIEWS_DB and VIEWS_CLOCK, or the views are made again.
l3-views: $(L3_DIR)/design.json
	$(L3_MAKE) views

l3-views-fault: $(L3_DIR)/design.json
	$(L3_MAKE) views-fault

l3-row: $(L3_DIR)/design.json
	$(L3_MAKE) row

l3-row-fault: $(L3_DIR)/design.json
	$(L3_MAKE) row-fault

# The checks read the copy's final files unless FINAL_DB, VT_DB, CLOCK_DB, NETLIST, GATE_DB or SPEF name others.
# Each check runs even when another fails.
L3_CHECKS ?= clock-tree scan-shift four-state idle-power slvt-share

l3-own-checks: $(L3_DIR)/design.json
	$(L3_MAKE) -k $(L3_CHECKS)

l3-own-checks-fault: $(L3_DIR)/design.json
	$(L3_MAKE) -k $(addsuffix -fault,$(L3_CHECKS))

# the row bench on four engines: row-wide resets and the broadcast
l3-row-reset: $(L3_DIR)/design.json
	$(MAKE) --no-print-directory -C $(L3_SRC) row-reset row-broadcast
