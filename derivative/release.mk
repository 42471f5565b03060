# Release 1.2: make signoff also builds and signs off minke_l3. The derivative's flow is a prerequisite of signoff,
# so its detailed route runs alone, after or before the engine's. Its sign-off and own checks join the engine's own
# checks, beside the engine's sign-off run.

.PHONY: l3-signoff l3-hand-off released-defs released-defs-fault

signoff: l3-gds
own-checks: l3-signoff

# views, the row of three and the own checks in one make of the copy, so that the row waits for its views
l3-hand-off: $(L3_DIR)/design.json
	$(L3_MAKE) -k -j 3 views row $(L3_CHECKS)

l3-signoff: l3-gds
	@mkdir -p build/signoff
	status=0; \
	$(L3_SIGNOFF) -j $(SIGNOFF_JOBS) --record > build/signoff/l3-run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory l3-hand-off > build/signoff/l3-own-checks.log 2>&1 || status=1; \
	wait $$run || status=1; \
	cat build/signoff/l3-run.log build/signoff/l3-own-checks.log; \
	exit $$status

# MD5 sums of the final DEFs of release 1.0 and of release 1.1's ECO level, as released. The engine's RTL has
# changed since, so this comparison is not part of make signoff: it holds for a build of commit 92c4607.
RELEASED_DEFS = derivative/released_defs.md5

released-defs: $(FLOW_DIR)/6_final.def $(ECO_FLOW)/6_final.def
	md5sum -c $(RELEASED_DEFS)

# The comparison must fail on a DEF with one line changed.
released-defs-fault: $(FLOW_DIR)/6_final.def
	@mkdir -p build/checks/faults
	sed '0,/^DIEAREA/s/^DIEAREA.*/DIEAREA ( 0 0 ) ( 1 1 ) ;/' $< > build/checks/faults/6_final.def
	! cmp -s $< build/checks/faults/6_final.def
	sed -n 's|  $(FLOW_DIR)/6_final.def$$|  build/checks/faults/6_final.def|p' $(RELEASED_DEFS) > build/checks/faults/released_defs.md5
	grep -q faults build/checks/faults/released_defs.md5
	! md5sum -c build/checks/faults/released_defs.md5
	@echo "released-defs-fault: the changed DEF fails the comparison"
