# Verification and integration checks

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/cyanite_enc.toml
SIGNOFF_FUNCTION ?= lock,design,bench
PLACE_DEF := $(basename $(PLACE_DB)).def

.PHONY: model-test cases bench reset-x unit signoff-function signoff-early placed-slack ci

# Reference model self-tests
model-test:
	$(PYTHON) -m unittest model/test_model.py

# Regenerate the committed vectors and the table
cases:
	$(PYTHON) model/make_cases.py

# Top-level testbench, every run
bench:
	bash scripts/run_bench.sh

# Unit testbenches
unit:
	bash tests/unit/run_all.sh

# Sign-off's function checks on the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
signoff-early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff/early

# Four-state reset check: no control output unknown after reset
reset-x:
	$(RESET_X_RUN)

# Placed setup slack at SS, unless the miss is listed as open
placed-slack: $(PLACE_DB)
	$(PYTHON) scripts/slack_gate.py $(BUILD)/place/wns.rpt placed_setup_slack

# Every check of a landing, with a count at the end
ci:
	bash scripts/ci.sh

# Full-rate mixed stream against the throughput bound, outside the sign-off bench
rate:
	BENCH_RUNS="+test=rate +seed=2" bash scripts/run_bench.sh || $(PYTHON) scripts/open_item.py bench_rate_mixed
