# Cyanite-ENC build

BUILD ?= build
TOP := cyanite_enc
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

include tools/tools.mk

# Sources in dependency order; RTL_DIR can point at a frozen copy of rtl/
RTL_DIR ?= rtl
PACKAGES := $(addprefix $(RTL_DIR)/,cyanite_pkg.sv front_pkg.sv number_pkg.sv back_pkg.sv)
RTL_FILES ?= $(PACKAGES) $(sort $(wildcard $(RTL_DIR)/lib/*.sv)) $(filter-out $(PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv)))

FUNC_SDC := constraints/func.sdc
SCAN_SDC := constraints/layout_scan.sdc
SETTINGS := flow/settings.tcl
STAMPS := $(BUILD)/stamps

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/1_floorplan.odb
SCAN_DB := $(BUILD)/floorplan/2_scan.odb
PDN_DB := $(BUILD)/floorplan/3_pdn.odb
PLACE_DB := $(BUILD)/place/4_place.odb
PICTURE := $(BUILD)/place/placed.png
CTS_DB := $(BUILD)/cts/5_cts.odb
CTS_PICTURE := $(BUILD)/cts/cts.png
GRT_DB := $(BUILD)/grt/6_grt.odb
CONGESTION := $(BUILD)/grt/congestion.png
ROUTE_DB := $(BUILD)/route/7_route.odb
ECO_DB := $(BUILD)/eco/8_eco.odb
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_GDS := $(BUILD)/final/$(TOP).gds
KLAYOUT ?= klayout

export BUILD TOP PLATFORM_DIR THREADS
export FLOW_SDC := $(abspath $(FUNC_SDC))
export FLOW_SCAN_SDC := $(abspath $(SCAN_SDC))

.PHONY: all flow synth floorplan place picture readme-picture check check-fail check-final check-final-fail cts grt route eco gds versions clean FORCE
.DELETE_ON_ERROR:

all: flow

flow: place picture check

synth: $(SYNTH_NETLIST)
floorplan: $(PDN_DB)
place: $(PLACE_DB)
picture: $(PICTURE)
cts: $(CTS_DB) $(CTS_PICTURE)
grt: $(GRT_DB) $(CONGESTION)
route: $(ROUTE_DB)
eco: $(FINAL_DEF)
gds: $(FINAL_GDS)

# Content stamps: a stage reruns when the sum of its inputs changes, whatever their dates
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "== $(notdir $(basename $@)): inputs changed"; fi
endef

# Synthesis
$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT),$(TOP) $(RTL_FILES) $(SYNTH_RUN))

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@echo "== synthesis of $(TOP)"
	@mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_SOURCES="$(RTL_FILES)" $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log || true

# Floorplan, scan swap and power grid
$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(SETTINGS) flow/floorplan.tcl,$(PNR_RUN))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sum
	@echo "== floorplan"
	@mkdir -p $(@D)
	FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_OUT=$@ $(PNR_RUN) -log $(@D)/1_floorplan.log flow/floorplan.tcl

$(STAMPS)/scan.sum: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SETTINGS) flow/scan_swap.tcl,$(PNR_RUN))

$(SCAN_DB): $(STAMPS)/scan.sum
	@echo "== scan swap"
	FLOW_IN=$(FLOORPLAN_DB) FLOW_OUT=$@ $(PNR_RUN) -log $(@D)/2_scan.log flow/scan_swap.tcl

$(STAMPS)/pdn.sum: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) $(SETTINGS) flow/pdn.tcl,$(PNR_RUN))

$(PDN_DB): $(STAMPS)/pdn.sum
	@echo "== power grid"
	FLOW_IN=$(SCAN_DB) FLOW_OUT=$@ $(PNR_RUN) -log $(@D)/3_pdn.log flow/pdn.tcl

# Placement with scan stitching and repair
$(STAMPS)/place.sum: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) $(FUNC_SDC) $(SCAN_SDC) $(SETTINGS) flow/place.tcl,$(PNR_RUN))

$(PLACE_DB): $(STAMPS)/place.sum
	@echo "== placement"
	@mkdir -p $(@D)
	FLOW_IN=$(PDN_DB) FLOW_OUT=$@ $(PNR_RUN) -log $(@D)/4_place.log flow/place.tcl

# Picture of the placed design
$(PICTURE): $(PLACE_DB) flow/picture.tcl
	@echo "== picture"
	FLOW_IN=$(PLACE_DB:.odb=.def) FLOW_OUT=$@ $(PICTURE_RUN) -log $(@D)/picture.log flow/picture.tcl

# Small copy of the picture for the README, which is committed
CONVERT ?= convert
readme-picture: $(PICTURE)
	$(CONVERT) $(PICTURE) -resize 900x -colors 256 doc/layout.png

# Clock trees with setup and hold repair
$(STAMPS)/cts.sum: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) $(FUNC_SDC) $(SCAN_SDC) $(SETTINGS) flow/cts.tcl,$(PNR_RUN))

$(CTS_DB): $(STAMPS)/cts.sum
	@echo "== clock tree"
	@mkdir -p $(@D)
	FLOW_IN=$(PLACE_DB) FLOW_OUT=$@ $(PNR_RUN) -log $(@D)/5_cts.log flow/cts.tcl

$(CTS_PICTURE): $(CTS_DB) flow/picture.tcl
	@echo "== picture after the tree"
	FLOW_IN=$(CTS_DB:.odb=.def) FLOW_OUT=$@ $(PICTURE_RUN) -log $(@D)/picture.log flow/picture.tcl

# Global route and its congestion picture
$(STAMPS)/grt.sum: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(FUNC_SDC) $(SCAN_SDC) $(SETTINGS) flow/grt.tcl,$(PNR_RUN))

$(GRT_DB): $(STAMPS)/grt.sum
	@echo "== global route"
	@mkdir -p $(@D)
	FLOW_IN=$(CTS_DB) FLOW_OUT=$@ $(PNR_RUN) -log $(@D)/6_grt.log flow/grt.tcl
	@{ sed -n '/GRT-0096/,/^Total/p' $(@D)/6_grt.log; grep -E 'GRT-90(10|11)' $(@D)/6_grt.log; } > $(@D)/overflow.rpt
	@cat $(@D)/overflow.rpt

$(CONGESTION): $(GRT_DB) flow/congestion.py
	@echo "== congestion picture"
	python3 flow/congestion.py $(@D)/route.guide $@ 1000

# Detailed route and fill
$(STAMPS)/route.sum: $(GRT_DB) FORCE
	$(call stamp,$(GRT_DB) $(FUNC_SDC) $(SCAN_SDC) $(SETTINGS) flow/route.tcl,$(PNR_RUN))

$(ROUTE_DB): $(STAMPS)/route.sum
	@echo "== detailed route"
	@mkdir -p $(@D)
	FLOW_IN=$(GRT_DB) FLOW_OUT=$@ $(PNR_RUN) -log $(@D)/7_route.log flow/route.tcl

# Timing repair on the routed wires, with the final DEF beside the checkpoint
$(STAMPS)/eco.sum: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(FUNC_SDC) $(SCAN_SDC) $(SETTINGS) flow/eco.tcl,$(PNR_RUN))

$(ECO_DB): $(STAMPS)/eco.sum
	@echo "== routed repair"
	@mkdir -p $(@D)
	FLOW_IN=$(ROUTE_DB) FLOW_OUT=$@ FLOW_DEF=$(abspath $(FINAL_DEF)) $(PNR_RUN) -log $(@D)/8_eco.log flow/eco.tcl

$(FINAL_DEF): $(ECO_DB)
	@test -s $@ || { echo "eco: $@ is missing"; exit 1; }

# GDS from the final DEF and the cell layouts, in the platform's layer map
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_32x46 fakeram7_256x34,$(PLATFORM_DIR)/lef/$(macro).lef)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	@echo "== GDS"
	FLOW_TOP=$(TOP) FLOW_DEF=$(FINAL_DEF) FLOW_GDS=$@ FLOW_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	FLOW_CELL_GDS="$(CELL_GDS)" FLOW_LEFS="$(GDS_LEFS)" $(KLAYOUT) -zz -r flow/gds.py > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log

# Own checks of the floorplan and scan targets
check: $(PLACE_DB)
	FLOW_IN=$(PDN_DB) FLOW_STAGE=floorplan FLOW_CHECK_DIR=$(BUILD)/floorplan $(PNR_RUN) -log $(BUILD)/floorplan/check.log scripts/check_floorplan.tcl
	FLOW_IN=$(PLACE_DB) FLOW_STAGE=place FLOW_CHECK_DIR=$(BUILD)/place $(PNR_RUN) -log $(BUILD)/place/check.log scripts/check_floorplan.tcl

# The same checks on the final layout
check-final: $(FINAL_DEF)
	FLOW_IN=$(ECO_DB) FLOW_STAGE=final FLOW_CHECK_DIR=$(BUILD)/eco $(PNR_RUN) -log $(BUILD)/eco/check.log scripts/check_floorplan.tcl

# Show that the threshold count fails on a limit of 1%
check-final-fail: $(FINAL_DEF)
	@if FLOW_IN=$(ECO_DB) FLOW_STAGE=final FLOW_SLVT_LIMIT=1 FLOW_CHECK_DIR=$(BUILD)/eco $(PNR_RUN) -log $(BUILD)/eco/check_fail.log \
	    scripts/check_floorplan.tcl; then echo "check passed a 1% SLVT limit"; exit 1; fi
	@grep -q '^FAIL: SLVT' $(BUILD)/eco/check_fail.log || { echo "check failed, but not on the SLVT share"; exit 1; }
	@test "$$(grep -c '^FAIL' $(BUILD)/eco/check_fail.log)" -eq 1 || { echo "check failed on more than the SLVT share"; exit 1; }
	@echo "check failed on a 1% SLVT limit, as it must"

# Show that the check fails on a pin moved off its edge, and for that reason
check-fail: $(PDN_DB)
	@if FLOW_IN=$(PDN_DB) FLOW_STAGE=floorplan FLOW_BREAK=pin FLOW_CHECK_DIR=$(BUILD)/floorplan $(PNR_RUN) -log $(BUILD)/floorplan/check_fail.log \
	    scripts/check_floorplan.tcl; then echo "check passed a moved pin"; exit 1; fi
	@grep -q 'FAIL: ports on their edges; off: {s_axis_tdata\[0\] (east)}' $(BUILD)/floorplan/check_fail.log \
	    || { echo "check failed, but not on the moved pin"; exit 1; }
	@echo "check failed on the moved pin, as it must"

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/grt $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(STAMPS)

FORCE:

# Verification targets, after the flow's variables
include verify.mk
include views.mk

# Functional ECOs on the routed base
include eco.mk
