SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/dalea_ifs.toml

include scripts/checks.mk
include flow/Makefile.inc
include flow/views.mk
include tb/verify.mk

.PHONY: ci model-test vectors stall-vectors bench-signoff bench-stall bench-four-lanes coverage mutants

# MODEL
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

stall-vectors:
	$(PYTHON) model/gen_vectors.py $(STALL_TESTS)

# FUNCTION
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Each run passes or fails as a sign-off run does, and the make step fails if any run fails.
# bench_runs: bench, log folder, test names, lanes
define bench_runs
	@mkdir -p $(2)
	@failed=0; for name in $(3); do \
		if out=$$(tb/bench_run.sh $(2)/$$name.log $(1) +test=$$name +lanes=$(4)); then \
			echo "$@: +test=$$name +lanes=$(4) PASS, $$(grep -m 1 "^BENCH $$name: " $(2)/$$name.log)"; \
			grep '^BENCH stall .* decided\|^FIGURE block_cycles' $(2)/$$name.log | sed "s/^/$@:   /"; \
		else \
			echo "$@: +test=$$name +lanes=$(4) FAIL, $$out"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
endef

STALL_TESTS = result_stall tag_half_range

bench-stall: $(BENCH_GOOD)
	$(call bench_runs,$(BENCH_GOOD),$(BENCH_WORK)/stall,$(STALL_TESTS),2)

# FOUR LANES
# The bench may not override the unit's parameters, so the four-lane bench is built from a copy of
# the top whose LANES default is 4, through the same build script.
LANES4_WORK = $(CURDIR)/build/lanes4
LANES4_TOP  = $(LANES4_WORK)/dalea_ifs.sv
LANES4_BENCH = $(LANES4_WORK)/bench/obj/bench

$(LANES4_BENCH): $(VERIFY_RTL) $(VERIFY_BENCH) $(VERIFY_MODELS) tb/verilator_build.sh
	mkdir -p $(LANES4_WORK)
	sed 's/^\(  parameter int LANES = \)2 /\14 /' rtl/dalea_ifs.sv > $(LANES4_TOP)
	@[ $$(diff rtl/dalea_ifs.sv $(LANES4_TOP) | grep -c '^>.*LANES = 4 ') = 1 ] || \
		{ echo "bench-four-lanes: the LANES default was not found exactly once"; exit 1; }
	tb/verilator_build.sh $(LANES4_WORK)/bench rtl/dalea_ifs.sv $(LANES4_TOP)

bench-four-lanes: $(LANES4_BENCH)
	$(call bench_runs,$(LANES4_BENCH),$(LANES4_WORK)/runs,workload $(STALL_TESTS),4)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# CONTINUOUS INTEGRATION
# The tests run one after another beside the flow, and the checks of the placed design run side by
# side once placement is done. Output is grouped by target, so a long step prints when it ends.
# The flow skips its metric reports in CI: they change no database (the stage logs give the same
# checksums with and without them) and take most of the time of the resize and detailed placement
# steps.
CI_TESTS  = model-test bench-signoff bench-stall bench-four-lanes coverage mutants verify
CI_CHECKS = flow-check early check-floorplan check-floorplan-bad
CI_JOBS  ?= 8

.PHONY: ci-tests ci-checks
.NOTPARALLEL: ci-tests verify

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target SKIP_REPORT_METRICS=1 ci-tests ci-checks

ci-tests: $(CI_TESTS)

ci-checks: $(CI_CHECKS)
