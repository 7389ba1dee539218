# Tool commands

THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad

# Synthesis, from a Tcl script whose inputs come from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(GATESYN) $(SYNTH_SCRIPT)

# Layout stages, one Tcl script each
PNR_RUN = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

# Pictures, with no display
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

# Versions, for the record
TOOL_VERSIONS = $(GATESYN) --version | head -1; $(LAYPNR) -version | head -1; $(OPENROAD) -version | head -1

# Four-state reset check in the event-driven simulator
RESET_X_RUN = bash tools/reset_x.sh

# Scan shift through every chain of the placed netlist in the event-driven simulator
SCAN_SHIFT_RUN = bash tools/scan_shift.sh

# Equivalence of the routed netlist and the RTL, with a wall budget that fits CI
EQCHECK ?= eqcheck
EQUIV_WALL ?= 600
EQUIV_FAIL_WALL ?= 1200
EQUIV_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) bash tools/equiv.sh

# SAT solver of the equivalence checker, for the cone proofs of a functional ECO
ECO_SAT_RUN = $(EQCHECK) sat
