SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/dalea_ifs.toml

include scripts/checks.mk
include flow/Makefile.inc
include flow/views.mk
include tb/verify.mk

.PHONY: ci model-test vectors bench-signoff coverage mutants

# MODEL
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

# FUNCTION
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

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
CI_TESTS  = model-test bench-signoff coverage mutants verify
CI_CHECKS = flow-check early check-floorplan check-floorplan-bad
CI_JOBS  ?= 8

.PHONY: ci-tests ci-checks
.NOTPARALLEL: ci-tests verify

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target SKIP_REPORT_METRICS=1 ci-tests ci-checks

ci-tests: $(CI_TESTS)

ci-checks: $(CI_CHECKS)
