SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/dalea_ifs.toml

include flow/Makefile.inc

.PHONY: ci model-test vectors bench-signoff mutants

# MODEL
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

# FUNCTION
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# CONTINUOUS INTEGRATION
ci: model-test bench-signoff mutants flow-check early check-floorplan check-floorplan-bad
