# Functional ECOs on the routed base

ECO ?= 1
ECO_NAME = eco$(ECO)
ECO_BUILD = $(BUILD)/$(ECO_NAME)
ECO_PATCH ?= eco/$(ECO_NAME).patch
ECO_SRC = $(ECO_BUILD)/src
ECO_RTL_DIR = $(ECO_SRC)/rtl
ECO_PACKAGES = $(addprefix $(ECO_RTL_DIR)/,$(notdir $(PACKAGES)))
ECO_RTL_FILES = $(ECO_PACKAGES) $(sort $(wildcard $(ECO_RTL_DIR)/lib/*.sv)) \
	$(filter-out $(ECO_PACKAGES),$(sort $(wildcard $(ECO_RTL_DIR)/*.sv)))
ECO_SYNTH = $(ECO_BUILD)/synth/$(TOP).v
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_DUMP = $(ECO_BUILD)/patch/base.dump
ECO_EDITS = $(ECO_BUILD)/patch/edits.txt
ECO_LAYOUT_DB = $(ECO_BUILD)/layout/eco.odb
ECO_CHAINS = $(ECO_BUILD)/layout/scan_chains.txt
ECO_DEF = $(ECO_BUILD)/final/$(TOP).def
ECO_GDS = $(ECO_BUILD)/final/$(TOP).gds
ECO_NETLIST = $(ECO_BUILD)/final/$(TOP)_routed.v
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_COUNT = $(ECO_BUILD)/final/count.rpt
ECO_REPORT = $(ECO_BUILD)/final/report.txt
ECO_TIMES = $(ECO_BUILD)/times.txt
ECO_LIMIT ?= 600
ECO_SUBSTITUTIONS = $(wildcard eco/$(ECO_NAME).substitutions)
ECO_KEPT = $(wildcard eco/$(ECO_NAME).kept)
ECO_PATCH_OPTIONS = --prefix $(ECO_NAME) --ignore-port scan_out --ignore-port scan_ring_out --threads $(THREADS) \
	$(addprefix --substitute ,$(ECO_SUBSTITUTIONS)) $(addprefix --kept ,$(ECO_KEPT))

# Bench of each change: its own vector sets in every run, and runs of its own
ECO_PLUSARGS = +eco=$(ECO)
ECO_RUNS_2 = +test=eco2_status

# The base is frozen after netlist freeze. Its routed database, netlist, DEF and chain table are
# read as they stand and never rebuilt from here, so none of them is a prerequisite.
ECO_BASE_DB ?= $(ECO_DB)
ECO_BASE_NETLIST ?= $(SYNTH_NETLIST)
ECO_BASE_DEF ?= $(FINAL_DEF)
ECO_BASE_CHAINS ?= $(SCAN_CHAINS)

# Run a step and note its time in the ECO's record
eco_timed = start=$$(date +%s); $(2); status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_TIMES); exit $$status

# Fail where a base file is missing
eco_base = test -s $(1) || { echo "$(ECO_NAME): the base's $(1) is missing"; exit 1; }

.PHONY: eco1 eco2 eco1-equiv eco2-equiv eco1-scan-shift eco2-scan-shift eco1-count-fail eco2-count-fail eco1-slack eco2-slack \
	eco-layout eco-source eco-synth eco-equiv eco-scan-shift eco-count-fail eco-slack

eco1 eco2: eco%:
	@$(MAKE) --no-print-directory eco-layout ECO=$*

eco1-equiv eco2-equiv: eco%-equiv:
	@$(MAKE) --no-print-directory eco-equiv ECO=$*

eco1-scan-shift eco2-scan-shift: eco%-scan-shift:
	@$(MAKE) --no-print-directory eco-scan-shift ECO=$*

eco1-count-fail eco2-count-fail: eco%-count-fail:
	@$(MAKE) --no-print-directory eco-count-fail ECO=$*

eco1-slack eco2-slack: eco%-slack:
	@$(MAKE) --no-print-directory eco-slack ECO=$*

eco-layout: $(ECO_GDS) $(ECO_NETLIST) $(ECO_DESIGN) $(ECO_COUNT)
	@{ echo "$(ECO_NAME) from $(ECO_PATCH)"; echo; \
	    grep -v 'reads a new cone' $(ECO_BUILD)/patch/patch.log; echo; \
	    grep -E '^eco_patch: .* reads a new cone' $(ECO_BUILD)/patch/patch.log | sed 's/^eco_patch: /  /'; echo; \
	    sed 's/^/layout: /' $(ECO_BUILD)/layout/summary.txt; echo; \
	    grep -v '^eco_count: - ' $(ECO_COUNT); echo; \
	    echo "steps run last:"; sed 's/^/  /' $(ECO_TIMES); } > $(ECO_REPORT)
	@cat $(ECO_REPORT)
	@grep -q '^eco_count: PASS' $(ECO_COUNT) || { echo "$(ECO_NAME): FAIL, over the limit of $(ECO_LIMIT) instances"; exit 1; }

# Copy the RTL and apply the change to the copy
eco-source:
	@test -f $(ECO_PATCH) || { echo "$(ECO_NAME): the RTL change $(ECO_PATCH) is missing"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(RTL_DIR) $(ECO_RTL_DIR) && rm -f $(ECO_TIMES)
	@patch -p1 -d $(ECO_SRC) --dry-run --batch --forward < $(ECO_PATCH) > $(ECO_BUILD)/patch.log 2>&1 \
	    || { cat $(ECO_BUILD)/patch.log; echo "$(ECO_NAME): $(ECO_PATCH) does not apply to a copy of $(RTL_DIR)/"; exit 1; }
	@patch -p1 -d $(ECO_SRC) --batch --forward < $(ECO_PATCH) > $(ECO_BUILD)/patch.log 2>&1
	@echo "$(ECO_NAME): $(ECO_PATCH) applied to $(ECO_RTL_DIR), $$(grep -c '^patching file' $(ECO_BUILD)/patch.log) files changed"

# Synthesize the changed RTL with the project's script and settings
eco-synth: eco-source
	@$(call eco_timed,synthesis,$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_RTL_DIR))

# Design description for sign-off's function checks, naming the changed copy
$(ECO_DESIGN): eco-source design.json scripts/eco_design.py
	@$(PYTHON) scripts/eco_design.py design.json $@ $(ECO_RTL_FILES) --plusargs="$(ECO_PLUSARGS)" \
	    $(addprefix --run=,$(ECO_RUNS_$(ECO)))

# Connectivity of the routed base
$(ECO_STAMPS)/dump.sum: FORCE
	$(call stamp,$(ECO_BASE_DB) $(SETTINGS) flow/eco_dump.tcl,$(PNR_RUN))

$(ECO_DUMP): $(ECO_STAMPS)/dump.sum | eco-source
	@$(call eco_base,$(ECO_BASE_DB))
	@mkdir -p $(@D)
	@$(call eco_timed,base connectivity,FLOW_IN=$(ECO_BASE_DB) FLOW_OUT=$@ $(PNR_RUN) -log $(@D)/dump.log flow/eco_dump.tcl > /dev/null)

# Logic patch: the new netlist's cones that the routed base lacks
$(ECO_STAMPS)/patch.sum: $(ECO_DUMP) eco-synth FORCE
	$(call stamp,$(ECO_DUMP) $(ECO_SYNTH) $(ECO_BASE_NETLIST) $(ECO_SUBSTITUTIONS) $(ECO_KEPT) scripts/eco_patch.py,$(ECO_PATCH_OPTIONS) $(ECO_SAT_RUN))

$(ECO_EDITS): $(ECO_STAMPS)/patch.sum
	@$(call eco_base,$(ECO_BASE_NETLIST))
	@mkdir -p $(@D)/solver
	@$(call eco_timed,logic patch,$(PYTHON) scripts/eco_patch.py $(ECO_DUMP) $(ECO_BASE_NETLIST) $(ECO_SYNTH) $@ \
	    $(ECO_PATCH_OPTIONS) --solver "$(ECO_SAT_RUN)" --work $(@D)/solver > $(@D)/patch.log 2>&1 \
	    || { tail -20 $(@D)/patch.log; rm -f $@; exit 1; })
	@grep -v 'reads a new cone' $(@D)/patch.log

# Patch, place, repair and route on a copy of the routed base
$(ECO_STAMPS)/layout.sum: $(ECO_EDITS) FORCE
	$(call stamp,$(ECO_EDITS) $(ECO_BASE_DB) $(ECO_BASE_CHAINS) $(FUNC_SDC) $(SCAN_SDC) $(SETTINGS) flow/eco_settings.tcl flow/eco_apply.tcl,$(PNR_RUN))

$(ECO_LAYOUT_DB): $(ECO_STAMPS)/layout.sum
	@$(call eco_base,$(ECO_BASE_CHAINS))
	@mkdir -p $(@D)
	@$(call eco_timed,layout,FLOW_IN=$(ECO_BASE_DB) FLOW_EDITS=$(ECO_EDITS) FLOW_CHAINS_IN=$(ECO_BASE_CHAINS) \
	    FLOW_CHAINS_OUT=$(ECO_CHAINS) FLOW_OUT=$@ FLOW_DEF=$(abspath $(ECO_DEF)) \
	    $(PNR_RUN) -log $(@D)/eco.log flow/eco_apply.tcl > /dev/null || { tail -30 $(@D)/eco.log; exit 1; })
	@cat $(@D)/summary.txt

$(ECO_DEF): $(ECO_LAYOUT_DB)
	@test -s $@ || { echo "$(ECO_NAME): $@ is missing"; exit 1; }

# Routed netlist, without the physical cells
$(ECO_NETLIST): $(ECO_LAYOUT_DB) flow/write_netlist.tcl
	@$(call eco_timed,routed netlist,FLOW_IN=$(ECO_LAYOUT_DB) FLOW_OUT=$@ $(PNR_RUN) -log $(@D)/write_netlist.log flow/write_netlist.tcl > /dev/null)

# GDS, merged as for the base
$(ECO_GDS): $(ECO_DEF) flow/gds.py
	@$(call eco_timed,GDS,FLOW_TOP=$(TOP) FLOW_DEF=$(ECO_DEF) FLOW_GDS=$@ FLOW_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    FLOW_CELL_GDS="$(CELL_GDS)" FLOW_LEFS="$(GDS_LEFS)" $(KLAYOUT) -zz -r flow/gds.py > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; })

# Instances added, moved and replaced against the base's final DEF
$(ECO_COUNT): $(ECO_DEF) scripts/eco_count.py
	@$(call eco_base,$(ECO_BASE_DEF))
	@$(call eco_timed,instance count,$(PYTHON) scripts/eco_count.py $(ECO_BASE_DEF) $(ECO_DEF) --limit $(ECO_LIMIT) > $@.new; \
	    grep -q '^eco_count: \(PASS\|FAIL, [0-9]* instances over\)' $@.new || { cat $@.new; exit 1; })
	@mv $@.new $@
	@grep -v '^eco_count: - ' $@

# Show that the count fails on a limit of one instance
eco-count-fail: $(ECO_DEF)
	@if $(PYTHON) scripts/eco_count.py $(ECO_BASE_DEF) $(ECO_DEF) --limit 1 > $(ECO_BUILD)/final/count_fail.rpt; then \
	    echo "$(ECO_NAME): the count passed a limit of 1"; exit 1; fi
	@grep -q '^eco_count: FAIL, [0-9]* instances over the limit of 1$$' $(ECO_BUILD)/final/count_fail.rpt \
	    || { cat $(ECO_BUILD)/final/count_fail.rpt; echo "$(ECO_NAME): the count failed, but not on the limit"; exit 1; }
	@grep '^eco_count: FAIL' $(ECO_BUILD)/final/count_fail.rpt
	@echo "$(ECO_NAME): the count failed on a limit of 1, as it must"

# Prove the ECO's routed netlist equal to the changed RTL, as the base's is proved
eco-equiv: $(ECO_NETLIST) eco-synth
	@$(call eco_timed,equivalence,EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_STAGES=$(ECO_BUILD)/synth/stages \
	    EQUIV_SOURCES="$(ECO_RTL_FILES)" EQUIV_DIR=$(ECO_BUILD)/equiv EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_RUN))

# Shift a pattern through every chain of the ECO's routed netlist
eco-scan-shift: $(ECO_NETLIST)
	@$(call eco_timed,scan shift,SCAN_NETLIST=$(ECO_NETLIST) SCAN_CHAINS=$(ECO_CHAINS) SCAN_BUILD=$(ECO_BUILD)/scan_shift $(SCAN_SHIFT_RUN))

# Routed setup slack at SS after the ECO, unless the miss is listed as open
eco-slack: $(ECO_DEF)
	$(PYTHON) scripts/slack_gate.py $(ECO_BUILD)/layout/wns.rpt $(ECO_NAME)_routed_setup_slack
