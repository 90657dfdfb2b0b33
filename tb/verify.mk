PYTHON ?= python3

VERIFY_WORK   ?= $(CURDIR)/build/verify
VERIFY_RTL     = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
VERIFY_PERIOD  = $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
VERIFY_MODELS  = $(wildcard tb/macros/*.sv)
VERIFY_BENCH   = tb/dalea_ifs_tb.sv

.PHONY: verify-cases reset-x reset-x-bad assert-fault assert-random-start assert-random-start-bad verify

# CASES
verify-cases:
	$(PYTHON) tb/verify_cases.py

# FOUR-STATE RESET
RESET_X_WORK = $(VERIFY_WORK)/reset_x
RESET_X_BAD = $(RESET_X_WORK)/dalea_result_no_reset.sv

reset-x:
	tb/reset_x.sh $(RESET_X_WORK)/good $(VERIFY_PERIOD)

# The bad copy is rtl/dalea_result.sv less its out_valid reset, and the check must fail on it for an
# unknown output rather than for any other reason.
reset-x-bad:
	mkdir -p $(RESET_X_WORK)
	awk '/if \(rst\) begin/ { reset = 1 } reset && /out_valid <= / { reset = 0; next } /end/ { reset = 0 } { print }' \
		rtl/dalea_result.sv > $(RESET_X_BAD)
	@[ $$(diff rtl/dalea_result.sv $(RESET_X_BAD) | grep -c '^<') = 1 ] || \
		{ echo "reset-x-bad: the out_valid reset line was not found exactly once"; exit 1; }
	@if tb/reset_x.sh $(RESET_X_WORK)/bad $(VERIFY_PERIOD) rtl/dalea_result.sv $(RESET_X_BAD); then \
		echo "reset-x-bad: FAIL, the check passed without the out_valid reset"; exit 1; \
	fi
	@grep -q 'unknown on a control output' $(RESET_X_WORK)/bad/*.log || \
		{ echo "reset-x-bad: FAIL, the run failed but not on an unknown control output"; exit 1; }
	@echo "reset-x-bad: PASS, the check fails without the out_valid reset"

# VERILATOR BENCH
BENCH_WORK = $(VERIFY_WORK)/bench
BENCH_GOOD = $(BENCH_WORK)/good/obj/bench

$(BENCH_GOOD): $(VERIFY_RTL) $(VERIFY_BENCH) $(VERIFY_MODELS) tb/verilator_build.sh
	tb/verilator_build.sh $(BENCH_WORK)/good

# ENTRY ENABLE ASSERTION
# The reset_x case writes every tile slot. With the ahead decode of entry 0 of tile 0 taken from
# tile 1, the run must stop on that entry's enable assertion before anything else fails.
ASSERT_FAULT_WORK = $(VERIFY_WORK)/assert_fault
ASSERT_FAULT_COPY = $(ASSERT_FAULT_WORK)/dalea_regfile_wrong_tile.sv
ASSERT_FAULT_RUN = +test=reset_x +verify +period_ns=$(VERIFY_PERIOD)
ASSERT_FAULT_MESSAGE = entry enable of tile 0 row 0 column 0 is not its port hit

assert-fault: $(BENCH_GOOD)
	mkdir -p $(ASSERT_FAULT_WORK)
	@tb/bench_run.sh $(ASSERT_FAULT_WORK)/good.log $(BENCH_GOOD) $(ASSERT_FAULT_RUN) || \
		{ echo "assert-fault: FAIL, the run fails without the fault"; exit 1; }
	@echo "assert-fault: $(ASSERT_FAULT_RUN) passes without the fault"
	tests/cases/verify/regfile_wrong_tile.sh rtl/dalea_regfile.sv $(ASSERT_FAULT_COPY)
	tb/verilator_build.sh $(ASSERT_FAULT_WORK)/bad rtl/dalea_regfile.sv $(ASSERT_FAULT_COPY)
	@if tb/bench_run.sh $(ASSERT_FAULT_WORK)/bad.log $(ASSERT_FAULT_WORK)/bad/obj/bench $(ASSERT_FAULT_RUN); then \
		echo "assert-fault: FAIL, the run passed with entry 0 of tile 0 decoded from tile 1"; exit 1; \
	fi
	@first=$$(grep -m 1 '%Error\|BENCH FAIL' $(ASSERT_FAULT_WORK)/bad.log); \
	case "$$first" in \
		*"Assertion failed"*"$(ASSERT_FAULT_MESSAGE)") echo "assert-fault: first failure: $$first" ;; \
		*) echo "assert-fault: FAIL, the run failed first on: $${first:-nothing}"; exit 1 ;; \
	esac
	@echo "assert-fault: PASS, the entry enable assertion stops the run with the wrong-tile decode"

# RANDOM START
# Every run must pass from random initial values with rst_n low from time 0. The bad copy gates the
# assertions with rst alone. At least one of its runs must then stop on an assertion at time 0, and
# no run may fail for another reason.
RANDOM_START_WORK = $(VERIFY_WORK)/random_start
RANDOM_START_COPY = $(RANDOM_START_WORK)/dalea_reset_sync_old_guard.sv

assert-random-start: $(BENCH_GOOD)
	tb/random_start.sh $(BENCH_GOOD) $(RANDOM_START_WORK)/good $(VERIFY_PERIOD)

assert-random-start-bad:
	mkdir -p $(RANDOM_START_WORK)
	tests/cases/verify/reset_sync_old_guard.sh rtl/dalea_reset_sync.sv $(RANDOM_START_COPY)
	tb/verilator_build.sh $(RANDOM_START_WORK)/bad_bench rtl/dalea_reset_sync.sv $(RANDOM_START_COPY)
	@if tb/random_start.sh $(RANDOM_START_WORK)/bad_bench/obj/bench $(RANDOM_START_WORK)/bad $(VERIFY_PERIOD); then \
		echo "assert-random-start-bad: FAIL, every run passed with the assertions gated by rst alone"; exit 1; \
	fi
	@for log in $(RANDOM_START_WORK)/bad/*.log; do \
		first=$$(grep -m 1 '%Error\|BENCH FAIL' $$log); \
		if [ -z "$$first" ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ]; then continue; fi; \
		case "$$first" in \
			"[0] %Error: "*"Assertion failed"*) ;; \
			*) echo "assert-random-start-bad: FAIL, $$log failed first on: $$first"; exit 1 ;; \
		esac; \
	done
	@fired=$$(grep -l '^\[0\] %Error: .*Assertion failed' $(RANDOM_START_WORK)/bad/*.log | wc -l); \
	[ $$fired -gt 0 ] || { echo "assert-random-start-bad: FAIL, no run stopped on an assertion at time 0"; exit 1; }; \
	echo "assert-random-start-bad: PASS, $$fired runs stop on an assertion at time 0 with the old guard"

verify: reset-x reset-x-bad assert-fault assert-random-start assert-random-start-bad
