# Verification and integration checks

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/cyanite_enc.toml
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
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

# Full-rate mixed, deeply nested, repeated-shape, random and uneven streams against the throughput bound,
# outside the sign-off bench
rate:
	BENCH_RUNS="+test=rate +seed=2" bash scripts/run_bench.sh || $(PYTHON) scripts/open_item.py bench_rate_mixed
	BENCH_RUNS="+test=deep +seed=9" bash scripts/run_bench.sh || $(PYTHON) scripts/open_item.py bench_rate_deep
	BENCH_RUNS="+test=shapes +seed=10" bash scripts/run_bench.sh || $(PYTHON) scripts/open_item.py bench_rate_shapes
	BENCH_RUNS="+test=steady +seed=11" bash scripts/run_bench.sh || $(PYTHON) scripts/open_item.py bench_rate_steady
	BENCH_RUNS="+test=uneven +seed=12" bash scripts/run_bench.sh || $(PYTHON) scripts/open_item.py bench_rate_uneven

# Final netlist, whose chains were restitched by clock leaf after the tree
SCAN_NETLIST := $(BUILD)/eco/$(TOP)_routed.v
SCAN_CHAINS := $(BUILD)/place/scan_chains.txt
SCAN_BUILD := $(BUILD)/scan_shift
SCAN_BROKEN_CHAIN := 5

.PHONY: scan-shift scan-shift-fail

# Shift a pattern through every scan chain of the final netlist
scan-shift: $(SCAN_NETLIST)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUILD=$(SCAN_BUILD) $(SCAN_SHIFT_RUN)

# Show that the shift fails on a chain with one SI tied low, and on that chain alone
scan-shift-fail: $(SCAN_NETLIST)
	@if SCAN_BREAK=$(SCAN_BROKEN_CHAIN) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUILD=$(SCAN_BUILD) \
	    $(SCAN_SHIFT_RUN); then echo "scan shift passed a broken chain"; exit 1; fi
	@grep -q '^scan_shift: chain $(SCAN_BROKEN_CHAIN) (.*: FAIL$$' $(SCAN_BUILD)/scan_shift_broken.log \
	    || { echo "scan shift failed, but not on chain $(SCAN_BROKEN_CHAIN)"; exit 1; }
	@test "$$(grep -c '^scan_shift: chain .*: PASS$$' $(SCAN_BUILD)/scan_shift_broken.log)" -eq 16 \
	    || { echo "scan shift failed on more chains than the broken one"; exit 1; }
	@echo "scan shift failed on chain $(SCAN_BROKEN_CHAIN) with one SI tied low, as it must"

# Routed setup slack at SS, unless the miss is listed as open
routed-slack:
	$(PYTHON) scripts/slack_gate.py $(BUILD)/eco/wns.rpt routed_setup_slack

# Skew and insertion delay of both clock trees on the final layout, at SS and FF
clock-check: $(ECO_DB)
	@FLOW_IN=$(ECO_DB) $(PNR_RUN) -log $(BUILD)/eco/clock_check.log scripts/check_clock_tree.tcl > /dev/null; status=$$?; \
	    grep -E '^(pass|FAIL):|^clock check: [0-9]+ failed|could not run' $(BUILD)/eco/clock_check.log; \
	    [ $$status -eq 0 ] || { [ $$status -eq 1 ] && $(PYTHON) scripts/open_item.py clock_tree_skew; }

# Show that the clock tree check fails on a skew limit of 1 ps, on every clock and corner's skew,
# and on no insertion delay that the normal limit passes
clock-check-fail: $(ECO_DB)
	@if CLOCK_CHECK_MAX_SKEW=1 FLOW_IN=$(ECO_DB) $(PNR_RUN) -log $(BUILD)/eco/clock_check_fail.log \
	    scripts/check_clock_tree.tcl; then echo "clock check passed a 1 ps skew limit"; exit 1; fi
	@test "$$(grep -c '^FAIL: .* skew' $(BUILD)/eco/clock_check_fail.log)" -eq 4 \
	    || { echo "clock check failed, but not on the skew of both clocks at SS and FF"; exit 1; }
	@test "$$(grep -c '^FAIL: .* insertion' $(BUILD)/eco/clock_check_fail.log)" -eq "$$(grep -c '^FAIL: .* insertion' $(BUILD)/eco/clock_check.log)" \
	    || { echo "clock check failed on an insertion delay that the normal limit passes"; exit 1; }
	@echo "clock check failed on a 1 ps skew limit, as it must"

# Router violations after detailed routing
router-violations:
	$(PYTHON) scripts/drc_gate.py $(BUILD)/eco/route_drc.rpt

.PHONY: signoff

SIGNOFF_FAILED := $(BUILD)/signoff/failed.txt

# One whole sign-off run a revision: the verdict. SIGNOFF_JOBS and the configuration's patience
# are set from the memory and time measured on a whole run of this design (see the runs table).
# Used memory is sampled every 30 s into memory.log beside each run, and signoff_profile.py gives
# the peak, the checks running at the peak and each check's time. SIGNOFF_RECORD=--record renews
# runs/signoff.csv. SIGNOFF_REVISIONS picks the revisions, in order; one run at a time fits.
SIGNOFF_JOBS ?= 3
SIGNOFF_RECORD ?=
SIGNOFF_REVISIONS ?= base eco1 eco2
SIGNOFF_CONFIG_base := $(SIGNOFF_CONFIG)
SIGNOFF_CONFIG_eco1 := signoff/cyanite_enc_eco1.toml
SIGNOFF_CONFIG_eco2 := signoff/cyanite_enc_eco2.toml
SIGNOFF_OUT := $(BUILD)/signoff/whole

# Own checks of each revision before its run
SIGNOFF_STEPS_base := check check-final scan-shift reset-x placed-slack routed-slack router-violations clock-check
SIGNOFF_STEPS_eco1 := eco1 eco1-count-fail eco1-equiv eco1-scan-shift eco1-slack
SIGNOFF_STEPS_eco2 := eco2 eco2-count-fail eco2-equiv eco2-scan-shift eco2-slack

# Groups with their own output folders, a working tool only: no verdict.
SIGNOFF_GROUPS ?= lock,design,bench,coverage,mutants,goals gatesim \
	size,structure,equiv,crossings,frozen,rtl placement,macros,grid,routing,antenna,power,ir \
	drc,lvs corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions rebuilt,levels,faults

# Rebuild the layout and each ECO revision on it, then sign each off with the project's own checks
# and one whole run. Every step runs even after one fails, so a single pass shows all that is open.
signoff: gds
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED) $(BUILD)/signoff/verdicts.txt
	@for revision in $(SIGNOFF_REVISIONS); do \
	    case $$revision in \
	        base) steps="$(SIGNOFF_STEPS_base)"; config=$(SIGNOFF_CONFIG_base); out=$(SIGNOFF_OUT) ;; \
	        eco1) steps="$(SIGNOFF_STEPS_eco1)"; config=$(SIGNOFF_CONFIG_eco1); out=$(BUILD)/eco1/signoff ;; \
	        eco2) steps="$(SIGNOFF_STEPS_eco2)"; config=$(SIGNOFF_CONFIG_eco2); out=$(BUILD)/eco2/signoff ;; \
	        *) echo "signoff: no revision $$revision"; echo "revision $$revision" >> $(SIGNOFF_FAILED); continue ;; \
	    esac; \
	    for step in $$steps; do \
	        echo "== $$revision: $$step"; \
	        $(MAKE) --no-print-directory $$step || echo "$$revision $$step" >> $(SIGNOFF_FAILED); \
	    done; \
	    echo "== $$revision: signoff run $$config -j $(SIGNOFF_JOBS)"; \
	    scripts/memory_sample.sh $$out.memory.log 30 & sampler=$$!; \
	    signoff run $$config $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $$out \
	        || echo "$$revision signoff run" >> $(SIGNOFF_FAILED); \
	    kill $$sampler; \
	    $(PYTHON) scripts/signoff_profile.py $$out.memory.log $$out | tee $$out.profile.txt \
	        || echo "$$revision signoff profile" >> $(SIGNOFF_FAILED); \
	    echo "$$revision: $$(grep ^verdict $$out.profile.txt)" >> $(BUILD)/signoff/verdicts.txt; \
	done
	@cat $(BUILD)/signoff/verdicts.txt
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ',' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: the own checks and the whole runs passed"

.PHONY: signoff-groups
signoff-groups: gds
	@for group in $(SIGNOFF_GROUPS); do \
	    echo "== signoff run $(SIGNOFF_CONFIG) --only $$group"; \
	    signoff run $(SIGNOFF_CONFIG) --only $$group -j 4 --out $(BUILD)/signoff/$${group%%,*} || true; \
	done

# Routed netlist, for the equivalence check
ROUTED_NETLIST := $(BUILD)/eco/$(TOP)_routed.v
SYNTH_STAGES := $(BUILD)/synth/stages
EQUIV_DIR := $(BUILD)/equiv
EQUIV_FAULT_DIR := $(BUILD)/equiv_fault
EQUIV_FAULT_REGISTER := u_egress.m_tvalid
EQUIV_ENV = EQUIV_NETLIST=$(ROUTED_NETLIST) EQUIV_STAGES=$(SYNTH_STAGES) EQUIV_SOURCES="$(RTL_FILES)"

.PHONY: equiv equiv-fail

$(ROUTED_NETLIST): $(ECO_DB) flow/write_netlist.tcl
	@echo "== routed netlist"
	FLOW_IN=$(ECO_DB) FLOW_OUT=$@ $(PNR_RUN) -log $(@D)/write_netlist.log flow/write_netlist.tcl

# Prove the routed netlist equal to the RTL
equiv: $(ROUTED_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV_ENV) EQUIV_DIR=$(EQUIV_DIR) EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_RUN)

# Show that the check fails on one register's D inverted, at the output that the register drives
equiv-fail: $(ROUTED_NETLIST) $(SYNTH_NETLIST)
	@if $(EQUIV_ENV) EQUIV_DIR=$(EQUIV_FAULT_DIR) EQUIV_FAULT='--invert-data $(EQUIV_FAULT_REGISTER)' \
	    EQUIV_WALL=$(EQUIV_FAIL_WALL) $(EQUIV_RUN); then echo "equivalence passed a netlist with one D inverted"; exit 1; fi
	@grep -q '^equiv: D of $(EQUIV_FAULT_REGISTER) inverted' $(EQUIV_FAULT_DIR)/equiv.log \
	    || { echo "equivalence failed before the D of $(EQUIV_FAULT_REGISTER) was inverted"; exit 1; }
	@grep -q '^equiv: FAIL: not equivalent$$' $(EQUIV_FAULT_DIR)/equiv.log \
	    || { echo "equivalence failed without a difference"; exit 1; }
	@grep -q '^equiv: difference at m_axis_tvalid ' $(EQUIV_FAULT_DIR)/equiv.log \
	    || { echo "equivalence failed, but not at m_axis_tvalid"; exit 1; }
	@echo "equivalence failed at m_axis_tvalid with the D of $(EQUIV_FAULT_REGISTER) inverted, as it must"
