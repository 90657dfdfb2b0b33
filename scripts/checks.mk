# INPUTS
# The register file and the clock tree are timed in the functional mode, with the routed SPEF once
# the flow has written it and with placement estimates before.
CHECKS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
CHECKS_SDC     ?= constraints/func.sdc
CHECKS_SPEF    ?= $(wildcard $(FLOW_RESULTS)/6_final.spef)
CHECKS_CHAINS  ?= $(FLOW_RESULTS)/4_scan_chains.txt
CHECKS_PENDING ?= signoff/pending
CHECKS_WORK    ?= $(FLOW_WORK)/checks

CHECK_CELLS  = openroad -python -no_splash scripts/check_cells.py
CHECK_TIMING = env CHECK_ODB=$(CHECKS_ODB) CHECK_SDC=$(CHECKS_SDC) CHECK_SPEF=$(CHECKS_SPEF) \
	CHECK_PENDING=$(CHECKS_PENDING) openroad -no_splash -threads 4 -exit

OWN_CHECKS = check-slvt check-hold-buffers check-utilization check-clock-tree check-regfile check-scan-shift

.PHONY: $(OWN_CHECKS) checks-bad

check-slvt:
	$(CHECK_CELLS) slvt --odb $(CHECKS_ODB) --pending $(CHECKS_PENDING)

check-hold-buffers:
	$(CHECK_CELLS) hold --odb $(CHECKS_ODB) --pending $(CHECKS_PENDING)

check-utilization:
	$(CHECK_CELLS) utilization --odb $(CHECKS_ODB) --pending $(CHECKS_PENDING)

check-clock-tree:
	$(CHECK_TIMING) scripts/check_clock_tree.tcl

check-regfile:
	$(CHECK_TIMING) scripts/check_regfile_timing.tcl

check-scan-shift:
	python3 scripts/check_scan_shift.py --odb $(CHECKS_ODB) --chains $(CHECKS_CHAINS) \
		--work $(CHECKS_WORK)/scan --pending $(CHECKS_PENDING)

# BAD CASES
# Each bad case must make its check fail with its own message. The clock-tree case needs a
# database with a built tree.
CHECKS_BAD_PLACED ?= $(FLOW_RESULTS)/3_place.odb
CHECKS_BAD_TREE   ?= $(FLOW_RESULTS)/6_final.odb
CHECKS_BAD_CHAINS ?= $(FLOW_RESULTS)/3_scan_chains.txt

checks-bad:
	tests/cases/checks/run_bad_cases.sh $(CHECKS_BAD_PLACED) $(CHECKS_BAD_TREE) $(CHECKS_BAD_CHAINS) \
		$(CHECKS_WORK)/bad_cases
