# Hand-off views

# Name the revision and its final layout: base, or eco1 and eco2 on the frozen base, whose
# layouts the ECO rules build (ECO=1 or ECO=2 goes with them, as views-eco1 and views-eco2 set)
VIEWS_REV ?= base
ifeq ($(VIEWS_REV),base)
VIEWS_DB ?= $(ECO_DB)
VIEWS_GDS ?= $(FINAL_GDS)
else
VIEWS_DB ?= $(BUILD)/$(VIEWS_REV)/layout/eco.odb
VIEWS_GDS ?= $(BUILD)/$(VIEWS_REV)/final/$(TOP).gds
endif

VIEWS_DIR := $(BUILD)/views/$(VIEWS_REV)
VIEWS_WORK := $(BUILD)/views_work/$(VIEWS_REV)
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift capture
VIEWS_MODEL_SDC := $(VIEWS_WORK)/model.sdc
VIEWS_PORTS := $(VIEWS_WORK)/ports.txt

VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEFS := $(VIEWS_LIBS:.lib=.spef)
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(addsuffix .sdc,$(VIEWS_MODES))) $(VIEWS_LIBS) $(VIEWS_SPEFS)

# Time each session and record its peak memory
VIEWS_TIMER ?= /usr/bin/time
TCLSH ?= tclsh
views_timed = $(VIEWS_TIMER) -f '%e s, %M kB peak' -o $(VIEWS_WORK)/$(1).time

.PHONY: views views-eco1 views-eco2

views-eco1 views-eco2: views-eco%:
	@$(MAKE) --no-print-directory views VIEWS_REV=eco$* ECO=$*

# Copy the GDS and the modes' constraints, as sign-off reads them
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Leave the input drivers out of the models' constraints, because a model counts the clock
# port's driver into every arc and the top level brings its own
$(VIEWS_MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@echo "views: $$(grep -c '^[[:space:]]*set_driving_cell' $<) driving cell lines left out of $@"

# Write the abstract, the netlist and the port list
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_PORTS) &: $(VIEWS_DB) $(SETTINGS) flow/views.tcl
	@echo "== abstract and netlist of $(VIEWS_REV)"
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	FLOW_IN=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_DIR)/$(TOP).lef VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_PORTS=$(VIEWS_PORTS) \
	$(call views_timed,physical) $(PNR_RUN) -log $(VIEWS_WORK)/physical.log flow/views.tcl

# Extract and model each corner in a session of its own
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DB) $(VIEWS_MODEL_SDC) $(SETTINGS) flow/views_corner.tcl
	@echo "== timing views of $(VIEWS_REV) at $*"
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	FLOW_IN=$(VIEWS_DB) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef VIEWS_LIB=$(VIEWS_DIR)/$(TOP)_$*.lib \
	$(call views_timed,$*) $(PNR_RUN) -log $(VIEWS_WORK)/$*.log flow/views_corner.tcl

# Check every view
# VIEWS_CHECK_FAIL=1 checks a copy without the typical SPEF instead, which must fail.
views: $(VIEWS_FILES) $(VIEWS_PORTS) flow/views_check.tcl
	@echo "== views of $(VIEWS_REV) in $(VIEWS_DIR)"
	@for session in physical $(VIEWS_CORNERS); do \
	    echo "views: session $$session $$(cat $(VIEWS_WORK)/$$session.time 2>/dev/null || echo 'not timed')"; \
	    grep -h '^views: ' $(VIEWS_WORK)/$$session.log || true; \
	done
ifeq ($(VIEWS_CHECK_FAIL),1)
	rm -rf $(VIEWS_WORK)/broken
	cp -al $(VIEWS_DIR) $(VIEWS_WORK)/broken
	rm $(VIEWS_WORK)/broken/$(TOP)_tt.spef
	$(TCLSH) flow/views_check.tcl $(TOP) $(VIEWS_WORK)/broken $(VIEWS_PORTS) "$(VIEWS_CORNERS)" $(notdir $(VIEWS_FILES))
else
	$(TCLSH) flow/views_check.tcl $(TOP) $(VIEWS_DIR) $(VIEWS_PORTS) "$(VIEWS_CORNERS)" $(notdir $(VIEWS_FILES))
endif
